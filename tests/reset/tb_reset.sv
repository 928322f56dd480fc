`timescale 1ns/1ps

module tb_reset;

  localparam int ELEMENTS = dbf_pkg::ELEMENTS;
  localparam int PARTS = dbf_pkg::PARTS;

  localparam real BF_PERIOD_NS = 6.666;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 4.1;
  localparam real RESET_MIN_NS = 80.0;
  localparam real ASSERT_NS = 1.0;
  localparam real DRIVE_NS = 1.0;
  localparam int IDLE_PCLK_CYCLES = 4;
  localparam int APB_TIMEOUT = 64;
  localparam int CLOCK_EDGES_MIN = 20;
  localparam int REPORT_LIMIT = 8;
  localparam int STREAM_SAMPLES = 160;
  localparam int VALID_WORDS_MIN = 40;

  localparam logic [31:0] ID_VALUE = 32'h4442_4603;
  localparam logic [31:0] D_MIN = 32'h0002_0000;
  localparam logic [31:0] D_UNWRITTEN = 32'h012C_0000;
  localparam logic [31:0] UNIT_GAIN = 32'h0000_07FF;
  localparam logic [63:0] STILL_POINT = {1'b1, 11'd200, 8'd128, 44'd0};

  logic clk_bf = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [dbf_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  wire [dbf_pkg::SCAN_CHAINS-1:0] scan_out;
  logic [dbf_pkg::CNV_W-1:0] cnv_data = '0;
  logic cnv_valid = 1'b0;
  wire cnv_clk;
  wire [63:0] beam_data;
  wire [1:0] beam_index;
  wire beam_valid;
  wire beam_clk;

  dbf_top dut (
    .clk_bf(clk_bf),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cnv_data(cnv_data),
    .cnv_valid(cnv_valid),
    .cnv_clk(cnv_clk),
    .beam_data(beam_data),
    .beam_index(beam_index),
    .beam_valid(beam_valid),
    .beam_clk(beam_clk)
  );

  string skip = "";
  bit monitor_on = 1'b0;
  int unknowns = 0;
  int mismatches = 0;
  int samples = 0;
  int registers = 0;
  int cnv_clk_edges = 0;
  int beam_clk_edges = 0;
  int valid_words = 0;
  int active_words = 0;
  int reset_registers = 0;

  function automatic void unknown(input string what, input logic [127:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) $display("unknown: %s is %0h at %0.3f ns", what, value, $realtime);
  endfunction

  function automatic void mismatch(input string what);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) $display("mismatch: %s at %0.3f ns", what, $realtime);
  endfunction

  // clocks
  initial begin
    forever begin
      #(BF_PERIOD_NS / 2.0);
      clk_bf = ~clk_bf;
    end
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // core side and partitions, sampled away from the clk_bf edge
  always @(negedge clk_bf) begin
    if (monitor_on) begin
      samples++;
      if ($isunknown({beam_valid, beam_index})) unknown("beam_valid, beam_index", {beam_valid, beam_index});
      if ($isunknown(beam_data)) unknown("beam_data", beam_data);
      else if (beam_valid === 1'b0 && beam_data !== '0) mismatch($sformatf("beam_data %016h with beam_valid low", beam_data));
      if ($isunknown({cnv_clk, beam_clk})) unknown("cnv_clk, beam_clk", {cnv_clk, beam_clk});
      if ($isunknown({dut.reload_valid, dut.commit})) unknown("reload_valid, commit", {dut.reload_valid, dut.commit});
      check_part(0, dut.u_part0.part_valid, dut.u_part0.part_beam, dut.u_part0.part_i, dut.u_part0.part_q);
      check_part(1, dut.u_part1.part_valid, dut.u_part1.part_beam, dut.u_part1.part_i, dut.u_part1.part_q);
      check_part(2, dut.u_part2.part_valid, dut.u_part2.part_beam, dut.u_part2.part_i, dut.u_part2.part_q);
      check_part(3, dut.u_part3.part_valid, dut.u_part3.part_beam, dut.u_part3.part_i, dut.u_part3.part_q);
    end
  end

  function automatic void check_part(input int part, input logic valid, input logic [1:0] beam,
                                     input logic [dbf_pkg::PART_W-1:0] part_i, input logic [dbf_pkg::PART_W-1:0] part_q);
    if ($isunknown({valid, beam})) unknown($sformatf("u_part%0d part_valid, part_beam", part), {valid, beam});
    if ($isunknown({part_i, part_q})) unknown($sformatf("u_part%0d part_i, part_q", part), {part_i, part_q});
    else if (valid === 1'b0 && {part_i, part_q} !== '0)
      mismatch($sformatf("u_part%0d partial %0h, %0h with part_valid low", part, part_i, part_q));
  endfunction

  always @(negedge pclk) begin
    if (monitor_on && $isunknown({pready, pslverr})) unknown("pready, pslverr", {pready, pslverr});
  end

  // the forwarded clocks must run again, or a design held in reset would pass
  always @(posedge cnv_clk) if (monitor_on) cnv_clk_edges++;
  always @(posedge beam_clk) if (monitor_on) beam_clk_edges++;
  always @(negedge beam_clk) begin
    if (monitor_on && beam_valid === 1'b1) begin
      valid_words++;
      if (beam_data !== '0) active_words++;
    end
  end

  // outputs held during both resets
  task automatic check_in_reset();
    if (beam_valid !== 1'b0 || beam_index !== 2'd0 || beam_data !== '0)
      mismatch($sformatf("beam outputs %b, %0d, %016h during rst_n, expected low", beam_valid, beam_index, beam_data));
    if (cnv_clk !== 1'b0 || beam_clk !== 1'b0)
      mismatch($sformatf("cnv_clk %b and beam_clk %b during rst_n, expected low", cnv_clk, beam_clk));
    if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0)
      mismatch($sformatf("pready %b, pslverr %b, prdata %08h during presetn, expected low", pready, pslverr, prdata));
  endtask

  // apb read, value checked under mask
  task automatic read_register(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                               input string name);
    int cycles;
    logic [31:0] data;
    logic error;
    @(posedge pclk);
    #(DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = addr;
    @(posedge pclk);
    #(DRIVE_NS);
    penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
      if (cycles > APB_TIMEOUT) begin
        mismatch($sformatf("read of %s (0x%03h) got no PREADY in %0d cycles", name, addr, APB_TIMEOUT));
        break;
      end
    end while (pready !== 1'b1);
    data = prdata;
    error = pslverr;
    #(DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    paddr = '0;
    registers++;
    if (error !== 1'b0) mismatch($sformatf("read of %s (0x%03h) answered PSLVERR %b", name, addr, error));
    if ($isunknown(data & mask)) unknown($sformatf("prdata of %s (0x%03h)", name, addr), data);
    else if ((data & mask) !== (expected & mask))
      mismatch($sformatf("%s (0x%03h) reads %08h after reset, expected %08h", name, addr, data, expected));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    int cycles;
    @(posedge pclk);
    #(DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #(DRIVE_NS);
    penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
      if (cycles > APB_TIMEOUT) begin
        mismatch($sformatf("write of 0x%03h got no PREADY in %0d cycles", addr, APB_TIMEOUT));
        break;
      end
    end while (pready !== 1'b1);
    if (pslverr !== 1'b0) mismatch($sformatf("write of 0x%03h answered PSLVERR %b", addr, pslverr));
    #(DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // an address outside the register map ends with PSLVERR, and a read of it returns zero
  task automatic access_hole(input logic write, input logic [11:0] addr);
    int cycles;
    logic [31:0] data;
    logic error;
    @(posedge pclk);
    #(DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = '1;
    @(posedge pclk);
    #(DRIVE_NS);
    penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
      if (cycles > APB_TIMEOUT) begin
        mismatch($sformatf("access of 0x%03h got no PREADY in %0d cycles", addr, APB_TIMEOUT));
        break;
      end
    end while (pready !== 1'b1);
    data = prdata;
    error = pslverr;
    #(DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    if (error !== 1'b1) mismatch($sformatf("access of 0x%03h, outside the register map, answered PSLVERR %b", addr, error));
    if (!write && data !== '0) mismatch($sformatf("read of 0x%03h, outside the register map, returned %08h", addr, data));
  endtask

  // every beam on, with half of the elements so far back that their taps were never written
  task automatic start_beams();
    for (int g = 0; g < ELEMENTS; g++) begin
      write_register(12'h104 + 12'(16 * g), g % 2 == 0 ? D_MIN : D_UNWRITTEN);
      write_register(12'h108 + 12'(16 * g), UNIT_GAIN);
    end
    for (int b = 0; b < 4; b++) begin
      write_register(12'h400, 32'(256 * b));
      write_register(12'h404, STILL_POINT[31:0]);
      write_register(12'h408, STILL_POINT[63:32]);
    end
    write_register(12'h004, 32'h0000_000F);
  endtask

  // the converter launches each sample after the rising edge of cnv_clk
  task automatic stream();
    for (int n = 0; n < STREAM_SAMPLES; n++) begin
      @(posedge cnv_clk);
      #(1.5);
      cnv_valid = 1'b1;
      for (int g = 0; g < ELEMENTS; g++) cnv_data[16 * g +: 16] = {8'(5 * g - n), 8'(3 * n + 7 * g)};
    end
    @(posedge cnv_clk);
    #(1.5);
    cnv_valid = 1'b0;
    cnv_data = '0;
    repeat (48) @(posedge clk_bf);
  endtask

  task automatic read_reset_values();
    read_register(12'h000, ID_VALUE, '1, "ID");
    read_register(12'h004, '0, '1, "CTRL");
    read_register(12'h008, '0, '1, "CARRIER_RATIO");
    read_register(12'h00C, '0, '1, "STATUS");
    read_register(12'h010, '0, '1, "SAMPLE_COUNT");
    for (int b = 0; b < 4; b++) begin
      read_register(12'h014 + 12'(4 * b), '0, '1, $sformatf("START_SAMPLE %0d", b));
      read_register(12'h024 + 12'(4 * b), '0, '1, $sformatf("POINT %0d", b));
    end
    for (int g = 0; g < ELEMENTS; g++) begin
      read_register(12'h100 + 12'(16 * g), '0, '1, $sformatf("CAL_POS %0d", g));
      read_register(12'h104 + 12'(16 * g), '0, '1, $sformatf("CAL_OFFSET %0d", g));
      read_register(12'h108 + 12'(16 * g), '0, '1, $sformatf("CAL_GAIN %0d", g));
    end
    read_register(12'h400, '0, '1, "TRAJ_ADDR");
    // TRAJ_HI goes first because a TRAJ_LO read fills its held half from the RAM
    read_register(12'h408, '0, '1, "TRAJ_HI");
    // the trajectory RAMs keep their content through reset, so only the response is checked
    read_register(12'h404, '0, '0, "TRAJ_LO");
  endtask

  // a two-state start would let every later check pass without meaning
  task automatic check_unknown_start();
    if (!$isunknown(dut.u_clk_rst.phase)) mismatch("phase counter known at the start");
    if (!$isunknown(dut.u_clk_rst.core_release)) mismatch("core release known at the start");
    if (!$isunknown(dut.u_apb_slave.access_req)) mismatch("APB request known at the start");
    if (!$isunknown(dut.u_regs.beam_enable)) mismatch("BEAM_EN known at the start");
    if (!$isunknown(dut.u_part0.fill)) mismatch("u_part0 fill count known at the start");
    if (!$isunknown(dut.u_part3.part_valid)) mismatch("u_part3 part_valid known at the start");
    if (!$isunknown(dut.beam_valid)) mismatch("beam_valid known at the start");
  endtask

  initial begin
    real released;
    void'($value$plusargs("skip_reset=%s", skip));
    if (skip != "" && skip != "rst_n" && skip != "presetn") $fatal(1, "+skip_reset takes rst_n or presetn");
    $display("tb_reset: every register starts unknown, resets of %0.1f ns at %0.1f ns%s", RESET_MIN_NS, ASSERT_NS,
             skip == "" ? "" : {", ", skip, " skipped"});

    #(ASSERT_NS / 2.0);
    check_unknown_start();
    #(ASSERT_NS / 2.0);
    if (skip != "rst_n") rst_n = 1'b0;
    if (skip != "presetn") presetn = 1'b0;
    #(RESET_MIN_NS - 2.0);
    check_in_reset();
    #(2.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = $realtime;
    monitor_on = 1'b1;

    // both sides of the handshake are idle by the fourth pclk edge
    repeat (IDLE_PCLK_CYCLES) @(posedge pclk);
    read_reset_values();
    reset_registers = registers;
    access_hole(1'b1, 12'h804);
    access_hole(1'b0, 12'h10C);
    read_register(12'h004, '0, '1, "CTRL after a write of 0x804");

    if (cnv_clk_edges > 0) begin
      start_beams();
      stream();
      read_register(12'h00C, 32'h0000_000F, '1, "STATUS after the stream");
      read_register(12'h010, 32'(STREAM_SAMPLES), '1, "SAMPLE_COUNT after the stream");
    end
    monitor_on = 1'b0;

    if (cnv_clk_edges < CLOCK_EDGES_MIN || beam_clk_edges < CLOCK_EDGES_MIN)
      mismatch($sformatf("cnv_clk rose %0d and beam_clk %0d times after reset, expected at least %0d",
                         cnv_clk_edges, beam_clk_edges, CLOCK_EDGES_MIN));
    if (active_words < VALID_WORDS_MIN)
      mismatch($sformatf("%0d beam words with beam_valid high and data, expected at least %0d", active_words, VALID_WORDS_MIN));

    if (unknowns == 0 && mismatches == 0) begin
      $display("RESET PASS: %0d registers at their reset values, no unknown output in %0d clk_bf cycles after %0.1f ns, %0d of %0d valid beam words carry data",
               reset_registers, samples, released, active_words, valid_words);
    end else begin
      $display("RESET FAIL: %0d unknown outputs, %0d mismatches, %0d registers read, %0d clk_bf cycles checked",
               unknowns, mismatches, registers, samples);
      $error("four-state reset check failed");
    end
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("RESET FAIL: watchdog at 200 us, %0d unknown outputs, %0d mismatches, %0d registers read",
             unknowns, mismatches, registers);
    $error("four-state reset check timed out");
    $finish;
  end

endmodule
