`timescale 1ns/1ps

module tb_reset_step;

  localparam int E = dbf_pkg::ELEMENTS_PER_PART;
  localparam int PARTS = dbf_pkg::PARTS;

  localparam real BF_PERIOD_NS = 6.666;
  localparam real BF_HALF_NS = BF_PERIOD_NS / 2.0;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 2.9;
  localparam real RESET_MIN_NS = 80.0;
  localparam real DRIVE_NS = 1.0;
  localparam real EDGE_NS = 0.001;
  localparam int APB_TIMEOUT = 64;
  localparam int READY_TRIES = 40;
  localparam int REPORT_LIMIT = 8;

  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int SHIFT_CYCLES = 2000;
  localparam int RUN_SAMPLES = 200;
  localparam int CAPTURE_CYCLES = 500;
  localparam int STATUS_TRIES = 100;

  localparam int CORE_TRIALS = 10;
  localparam int APB_TRIALS = 24;
  localparam int TRAJ_BEAM = 2;
  localparam int FIRST_ENTRY = 8;
  localparam int TRIAL_ENTRIES = 5;
  localparam int ENTRIES = CORE_TRIALS * TRIAL_ENTRIES;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_CARRIER_RATIO = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_CAL = 12'h100;
  localparam logic [11:0] A_TRAJ_ADDR = 12'h400;
  localparam logic [11:0] A_TRAJ_LO = 12'h404;
  localparam logic [11:0] A_TRAJ_HI = 12'h408;
  localparam logic [31:0] ID_VALUE = 32'h4442_4603;
  localparam logic [63:0] STILL_POINT = {1'b1, 11'd100, 8'd128, 44'd0};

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

  string test_name = "";
  bit watch_on = 1'b0;
  int violations = 0;
  int mismatches = 0;
  int ram_edges = 0;
  int apb_changes = 0;
  int windows_hit = 0;
  int requests_cut = 0;

  function automatic void violation(input string text);
    violations++;
    if (violations <= REPORT_LIMIT) $display("violation: %s", text);
  endfunction

  function automatic void mismatch(input string text);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) $display("mismatch: %s at %0.3f ns", text, $realtime);
  endfunction

  // clocks
  initial begin
    forever begin
      #(BF_HALF_NS);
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

  // RAM pins: every trajectory RAM, and both ports of every delay RAM. each pin is named in the
  // event lists itself, because a wire assigned from pins inside the design can lag their changes.
  localparam int TRAJ_RAMS = 4;
  localparam int DELAY_RAMS = PARTS * E;
  localparam int WATCHES = TRAJ_RAMS + 2 * DELAY_RAMS;

  string watch_name [WATCHES];
  real low_change [WATCHES];
  real last_edge [WATCHES];

  initial begin
    for (int k = 0; k < WATCHES; k++) begin
      low_change[k] = -1.0e9;
      last_edge[k] = -1.0e9;
    end
    for (int b = 0; b < TRAJ_RAMS; b++) watch_name[b] = $sformatf("trajectory RAM %0d", b);
    for (int p = 0; p < PARTS; p++) begin
      for (int e = 0; e < E; e++) begin
        watch_name[TRAJ_RAMS + p * E + e] = $sformatf("delay RAM u_part%0d.g_element[%0d] write port", p, e);
        watch_name[TRAJ_RAMS + DELAY_RAMS + p * E + e] = $sformatf("delay RAM u_part%0d.g_element[%0d] read port", p, e);
      end
    end
  end

  // a pin that changes while clk_bf is low has changed since the falling edge, so the rising edge
  // after it sees another value. changes made by the rising edge itself come with clk_bf high.
  function automatic void pins_changed(input int k);
    if (clk_bf === 1'b0) low_change[k] = $realtime;
  endfunction

  function automatic void ram_edge(input int k);
    last_edge[k] = $realtime;
    if (watch_on) begin
      ram_edges++;
      if ($realtime - low_change[k] < BF_HALF_NS - EDGE_NS)
        violation($sformatf("%s: enable, address or data changed at %0.3f ns, after the falling clk_bf edge before its clock edge at %0.3f ns (rst_n %b)",
                            watch_name[k], low_change[k], $realtime, rst_n));
    end
  endfunction

  for (genvar b = 0; b < TRAJ_RAMS; b++) begin : g_traj_watch
    always @(dut.u_steer.g_traj[b].u_ram.u_macro.A_MEN or dut.u_steer.g_traj[b].u_ram.u_macro.A_WEN
             or dut.u_steer.g_traj[b].u_ram.u_macro.A_REN or dut.u_steer.g_traj[b].u_ram.u_macro.A_ADDR
             or dut.u_steer.g_traj[b].u_ram.u_macro.A_DIN)
      pins_changed(b);
    always @(posedge dut.u_steer.g_traj[b].u_ram.u_macro.A_CLK) ram_edge(b);
  end

  for (genvar e = 0; e < E; e++) begin : g_part0_watch
    always @(dut.u_part0.g_element[e].u_ram.u_macro.A_MEN or dut.u_part0.g_element[e].u_ram.u_macro.A_WEN
             or dut.u_part0.g_element[e].u_ram.u_macro.A_ADDR or dut.u_part0.g_element[e].u_ram.u_macro.A_DIN)
      pins_changed(TRAJ_RAMS + 0 * E + e);
    always @(posedge dut.u_part0.g_element[e].u_ram.u_macro.A_CLK) ram_edge(TRAJ_RAMS + 0 * E + e);
    always @(dut.u_part0.g_element[e].u_ram.u_macro.B_MEN or dut.u_part0.g_element[e].u_ram.u_macro.B_REN
             or dut.u_part0.g_element[e].u_ram.u_macro.B_ADDR)
      pins_changed(TRAJ_RAMS + DELAY_RAMS + 0 * E + e);
    always @(posedge dut.u_part0.g_element[e].u_ram.u_macro.B_CLK) ram_edge(TRAJ_RAMS + DELAY_RAMS + 0 * E + e);
  end

  for (genvar e = 0; e < E; e++) begin : g_part1_watch
    always @(dut.u_part1.g_element[e].u_ram.u_macro.A_MEN or dut.u_part1.g_element[e].u_ram.u_macro.A_WEN
             or dut.u_part1.g_element[e].u_ram.u_macro.A_ADDR or dut.u_part1.g_element[e].u_ram.u_macro.A_DIN)
      pins_changed(TRAJ_RAMS + 1 * E + e);
    always @(posedge dut.u_part1.g_element[e].u_ram.u_macro.A_CLK) ram_edge(TRAJ_RAMS + 1 * E + e);
    always @(dut.u_part1.g_element[e].u_ram.u_macro.B_MEN or dut.u_part1.g_element[e].u_ram.u_macro.B_REN
             or dut.u_part1.g_element[e].u_ram.u_macro.B_ADDR)
      pins_changed(TRAJ_RAMS + DELAY_RAMS + 1 * E + e);
    always @(posedge dut.u_part1.g_element[e].u_ram.u_macro.B_CLK) ram_edge(TRAJ_RAMS + DELAY_RAMS + 1 * E + e);
  end

  for (genvar e = 0; e < E; e++) begin : g_part2_watch
    always @(dut.u_part2.g_element[e].u_ram.u_macro.A_MEN or dut.u_part2.g_element[e].u_ram.u_macro.A_WEN
             or dut.u_part2.g_element[e].u_ram.u_macro.A_ADDR or dut.u_part2.g_element[e].u_ram.u_macro.A_DIN)
      pins_changed(TRAJ_RAMS + 2 * E + e);
    always @(posedge dut.u_part2.g_element[e].u_ram.u_macro.A_CLK) ram_edge(TRAJ_RAMS + 2 * E + e);
    always @(dut.u_part2.g_element[e].u_ram.u_macro.B_MEN or dut.u_part2.g_element[e].u_ram.u_macro.B_REN
             or dut.u_part2.g_element[e].u_ram.u_macro.B_ADDR)
      pins_changed(TRAJ_RAMS + DELAY_RAMS + 2 * E + e);
    always @(posedge dut.u_part2.g_element[e].u_ram.u_macro.B_CLK) ram_edge(TRAJ_RAMS + DELAY_RAMS + 2 * E + e);
  end

  for (genvar e = 0; e < E; e++) begin : g_part3_watch
    always @(dut.u_part3.g_element[e].u_ram.u_macro.A_MEN or dut.u_part3.g_element[e].u_ram.u_macro.A_WEN
             or dut.u_part3.g_element[e].u_ram.u_macro.A_ADDR or dut.u_part3.g_element[e].u_ram.u_macro.A_DIN)
      pins_changed(TRAJ_RAMS + 3 * E + e);
    always @(posedge dut.u_part3.g_element[e].u_ram.u_macro.A_CLK) ram_edge(TRAJ_RAMS + 3 * E + e);
    always @(dut.u_part3.g_element[e].u_ram.u_macro.B_MEN or dut.u_part3.g_element[e].u_ram.u_macro.B_REN
             or dut.u_part3.g_element[e].u_ram.u_macro.B_ADDR)
      pins_changed(TRAJ_RAMS + DELAY_RAMS + 3 * E + e);
    always @(posedge dut.u_part3.g_element[e].u_ram.u_macro.B_CLK) ram_edge(TRAJ_RAMS + DELAY_RAMS + 3 * E + e);
  end

  // the APB request and held access, which only rising pclk edges may change
  real pclk_rise = -1.0;

  always @(posedge pclk) pclk_rise = $realtime;

  always @(dut.u_apb_slave.access_req or dut.u_apb_slave.access_addr or dut.u_apb_slave.access_wdata
           or dut.u_apb_slave.access_write) begin
    if (watch_on) begin
      apb_changes++;
      if (pclk !== 1'b1 || $realtime - pclk_rise > EDGE_NS)
        violation($sformatf("APB request %b or held access changed at %0.3f ns, %0.3f ns after the last rising pclk edge (presetn %b)",
                            dut.u_apb_slave.access_req, $realtime, $realtime - pclk_rise, presetn));
    end
  end

  // apb master; an access cut by presetn is dropped at the master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit aborted);
    int cycles;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    @(posedge pclk);
    #(DRIVE_NS);
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge pclk);
    #(DRIVE_NS);
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
      psel = 1'b0;
      return;
    end
    penable = 1'b1;
    cycles = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) break;
      if (cycles > APB_TIMEOUT) begin
        mismatch($sformatf("access of 0x%03h got no PREADY in %0d cycles", addr, APB_TIMEOUT));
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    #(DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    apb_access(1'b1, addr, data, rdata, error, aborted);
    if (aborted || error !== 1'b0) mismatch($sformatf("write of 0x%08h to 0x%03h answered PSLVERR %b", data, addr, error));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    bit aborted;
    apb_access(1'b0, addr, '0, data, error, aborted);
    if (aborted || error !== 1'b0) mismatch($sformatf("read of 0x%03h answered PSLVERR %b", addr, error));
  endtask

  // both sides of the handshake idle again: ID answers without PSLVERR
  task automatic wait_ready(input string after);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    for (int k = 0; k < READY_TRIES; k++) begin
      apb_access(1'b0, A_ID, '0, rdata, error, aborted);
      if (!aborted && error === 1'b0) begin
        if (rdata !== ID_VALUE) mismatch($sformatf("ID reads 0x%08h after %s", rdata, after));
        return;
      end
    end
    mismatch($sformatf("ID still answers PSLVERR %0d accesses after %s", READY_TRIES, after));
  endtask

  // converter: a sample in every period
  task automatic stream();
    int n;
    n = 0;
    forever begin
      @(posedge cnv_clk);
      #(1.5);
      cnv_valid = 1'b1;
      for (int g = 0; g < dbf_pkg::ELEMENTS; g++) cnv_data[16 * g +: 16] = {8'(5 * g - n), 8'(3 * n + 7 * g)};
      n++;
    end
  endtask

  // trajectory entries of the cut trials, as the RAM must hold them
  logic [63:0] entry_model [ENTRIES];

  function automatic logic [63:0] entry_value(input int trial, input int index);
    return {32'hA500_0000 ^ 32'(trial * 32'h0101_0307 + index * 32'h0011_0000),
            32'h5A00_0000 ^ 32'(trial * 32'h0203_0105 + index * 32'h0000_0131)};
  endfunction

  // the entry that the cut access writes may keep its old value or take the new one
  task automatic check_entries(input int first, input int count, input int cut, input logic [63:0] cut_new,
                               input string after);
    logic [31:0] low;
    logic [31:0] high;
    write_register(A_TRAJ_ADDR, 32'(TRAJ_BEAM * 256 + FIRST_ENTRY + first));
    for (int i = first; i < first + count; i++) begin
      read_register(A_TRAJ_LO, low);
      read_register(A_TRAJ_HI, high);
      if (i == cut && {high, low} === cut_new) begin
        entry_model[i] = cut_new;
      end else if ({high, low} !== entry_model[i]) begin
        mismatch($sformatf("entry %0d of beam %0d reads 0x%016h after %s, expected 0x%016h%s",
                           FIRST_ENTRY + i, TRAJ_BEAM, {high, low}, after, entry_model[i],
                           i == cut ? $sformatf(" or 0x%016h", cut_new) : ""));
      end
    end
  endtask

  task automatic enable_beams();
    for (int b = 0; b < 4; b++) begin
      write_register(A_TRAJ_ADDR, 32'(256 * b));
      write_register(A_TRAJ_LO, STILL_POINT[31:0]);
      write_register(A_TRAJ_HI, STILL_POINT[63:32]);
    end
    write_register(A_CTRL, 32'hF);
  endtask

  // rst_n in the half clk_bf cycle before the clk_half edge at which the trajectory RAM of beam 2
  // takes a TRAJ_HI write, each trial at another delay after the falling edge
  task automatic cut_by_core_reset(input int trial);
    real delay;
    real to_edge;
    forever begin
      @(negedge clk_bf);
      to_edge = $realtime + BF_HALF_NS - last_edge[TRAJ_BEAM];
      if (dut.u_steer.g_traj[TRAJ_BEAM].u_ram.u_macro.A_MEN === 1'b1
          && dut.u_steer.g_traj[TRAJ_BEAM].u_ram.u_macro.A_WEN === 1'b1
          && to_edge > 2.0 * BF_PERIOD_NS - 0.01 && to_edge < 2.0 * BF_PERIOD_NS + 0.01) break;
    end
    delay = BF_HALF_NS * (0.02 + 0.96 * real'((trial * 7) % CORE_TRIALS) / real'(CORE_TRIALS - 1));
    #(delay);
    windows_hit++;
    $display("%s: trial %0d, rst_n falls %0.3f ns after the falling clk_bf edge, %0.3f ns before the trajectory RAM takes the write",
             test_name, trial, delay, BF_HALF_NS - delay);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int first;
    int cut;
    logic [63:0] value;
    enable_beams();
    write_register(A_TRAJ_ADDR, 32'(TRAJ_BEAM * 256 + FIRST_ENTRY));
    for (int i = 0; i < ENTRIES; i++) begin
      entry_model[i] = entry_value(0, i);
      write_register(A_TRAJ_LO, entry_model[i][31:0]);
      write_register(A_TRAJ_HI, entry_model[i][63:32]);
    end
    watch_on = 1'b1;

    for (int trial = 0; trial < CORE_TRIALS; trial++) begin
      first = trial * TRIAL_ENTRIES;
      cut = first + trial % TRIAL_ENTRIES;
      write_register(A_TRAJ_ADDR, 32'(TRAJ_BEAM * 256 + FIRST_ENTRY + first));
      for (int i = first; i <= cut; i++) begin
        value = entry_value(trial + 1, i);
        write_register(A_TRAJ_LO, value[31:0]);
        if (i < cut) begin
          write_register(A_TRAJ_HI, value[63:32]);
          entry_model[i] = value;
        end else begin
          fork
            apb_access(1'b1, A_TRAJ_HI, value[63:32], rdata, error, aborted);
            cut_by_core_reset(trial);
          join
        end
      end
      wait_ready("rst_n");
      check_entries(first, TRIAL_ENTRIES, cut, value, $sformatf("rst_n in trial %0d", trial));
      write_register(A_CTRL, 32'hF);
    end
    check_entries(0, ENTRIES, -1, '0, "every trial");
  endtask

  // presetn just after the pclk edge that launches an access, and at other times in and around it
  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic error;
    bit aborted;
    real delay;
    logic write;
    logic [11:0] addr;
    enable_beams();
    watch_on = 1'b1;
    for (int trial = 0; trial < APB_TRIALS; trial++) begin
      write = trial % 3 != 1;
      addr = trial % 3 == 0 ? A_TRAJ_ADDR : (trial % 3 == 1 ? A_ID : A_TRAJ_LO);
      delay = trial % 2 == 0 ? 0.05 + 0.4 * real'(trial % 4) : 3.7 * real'(trial) + 0.3;
      fork
        apb_access(write, addr, 32'(trial * 37 + 5), rdata, error, aborted);
        begin
          if (trial % 2 == 0) begin
            @(posedge dut.u_apb_slave.access_req);
          end else begin
            @(posedge pclk);
            @(posedge pclk);
          end
          #(delay);
          if (dut.u_apb_slave.access_req === 1'b1) requests_cut++;
          presetn = 1'b0;
          psel = 1'b0;
          penable = 1'b0;
          #(RESET_MIN_NS);
          presetn = 1'b1;
        end
      join
      wait_ready($sformatf("presetn in trial %0d", trial));
    end
  endtask

  // the RTL has no scan chains, so shift is given at the delay RAM wrappers: in each scan_clk cycle
  // their phase, enables and addresses take scan data, as the chains would give them from their
  // registers. about one wrapper cycle in 64 then holds a read and a write of one word in phase 3,
  // which func never gives.
  bit shift_on = 1'b0;
  logic [15:0] shift_bits [PARTS][E];
  int scan_reads = 0;

  task automatic shift_data(input logic [19:0] data);
    for (int p = 0; p < PARTS; p++) begin
      for (int e = 0; e < E; e++) begin
        shift_bits[p][e] = 16'(data >> ((p * E + e) % 5)) ^ 16'((p * E + e) * 16'h1111);
        if (shift_bits[p][e][13:8] == 6'b111100) scan_reads++;
      end
    end
  endtask

  for (genvar e = 0; e < E; e++) begin : g_part0_shift
    always @(shift_on) begin
      if (shift_on) begin
        force dut.u_part0.g_element[e].u_ram.phase = shift_bits[0][e][11:10];
        force dut.u_part0.g_element[e].u_ram.read_enable = shift_bits[0][e][12];
        force dut.u_part0.g_element[e].u_ram.write_enable = shift_bits[0][e][13];
        force dut.u_part0.g_element[e].u_ram.read_address = shift_bits[0][e][7:0];
        force dut.u_part0.g_element[e].u_ram.write_address = shift_bits[0][e][7:0] ^ {6'd0, shift_bits[0][e][9:8]};
      end else begin
        release dut.u_part0.g_element[e].u_ram.phase;
        release dut.u_part0.g_element[e].u_ram.read_enable;
        release dut.u_part0.g_element[e].u_ram.write_enable;
        release dut.u_part0.g_element[e].u_ram.read_address;
        release dut.u_part0.g_element[e].u_ram.write_address;
      end
    end
  end

  for (genvar e = 0; e < E; e++) begin : g_part1_shift
    always @(shift_on) begin
      if (shift_on) begin
        force dut.u_part1.g_element[e].u_ram.phase = shift_bits[1][e][11:10];
        force dut.u_part1.g_element[e].u_ram.read_enable = shift_bits[1][e][12];
        force dut.u_part1.g_element[e].u_ram.write_enable = shift_bits[1][e][13];
        force dut.u_part1.g_element[e].u_ram.read_address = shift_bits[1][e][7:0];
        force dut.u_part1.g_element[e].u_ram.write_address = shift_bits[1][e][7:0] ^ {6'd0, shift_bits[1][e][9:8]};
      end else begin
        release dut.u_part1.g_element[e].u_ram.phase;
        release dut.u_part1.g_element[e].u_ram.read_enable;
        release dut.u_part1.g_element[e].u_ram.write_enable;
        release dut.u_part1.g_element[e].u_ram.read_address;
        release dut.u_part1.g_element[e].u_ram.write_address;
      end
    end
  end

  for (genvar e = 0; e < E; e++) begin : g_part2_shift
    always @(shift_on) begin
      if (shift_on) begin
        force dut.u_part2.g_element[e].u_ram.phase = shift_bits[2][e][11:10];
        force dut.u_part2.g_element[e].u_ram.read_enable = shift_bits[2][e][12];
        force dut.u_part2.g_element[e].u_ram.write_enable = shift_bits[2][e][13];
        force dut.u_part2.g_element[e].u_ram.read_address = shift_bits[2][e][7:0];
        force dut.u_part2.g_element[e].u_ram.write_address = shift_bits[2][e][7:0] ^ {6'd0, shift_bits[2][e][9:8]};
      end else begin
        release dut.u_part2.g_element[e].u_ram.phase;
        release dut.u_part2.g_element[e].u_ram.read_enable;
        release dut.u_part2.g_element[e].u_ram.write_enable;
        release dut.u_part2.g_element[e].u_ram.read_address;
        release dut.u_part2.g_element[e].u_ram.write_address;
      end
    end
  end

  for (genvar e = 0; e < E; e++) begin : g_part3_shift
    always @(shift_on) begin
      if (shift_on) begin
        force dut.u_part3.g_element[e].u_ram.phase = shift_bits[3][e][11:10];
        force dut.u_part3.g_element[e].u_ram.read_enable = shift_bits[3][e][12];
        force dut.u_part3.g_element[e].u_ram.write_enable = shift_bits[3][e][13];
        force dut.u_part3.g_element[e].u_ram.read_address = shift_bits[3][e][7:0];
        force dut.u_part3.g_element[e].u_ram.write_address = shift_bits[3][e][7:0] ^ {6'd0, shift_bits[3][e][9:8]};
      end else begin
        release dut.u_part3.g_element[e].u_ram.phase;
        release dut.u_part3.g_element[e].u_ram.read_enable;
        release dut.u_part3.g_element[e].u_ram.write_enable;
        release dut.u_part3.g_element[e].u_ram.read_address;
        release dut.u_part3.g_element[e].u_ram.write_address;
      end
    end
  end

  // four beams running, shift, then both resets back into func, with ram_2p's assertion on
  task automatic test_shift();
    logic [31:0] status;
    logic [19:0] data;
    enable_beams();
    repeat (4 * RUN_SAMPLES) @(posedge clk_bf);
    read_register(12'h00C, status);
    if (status[3:0] !== 4'hF) mismatch($sformatf("STATUS 0x%08h before shift, expected four beams running", status));

    @(negedge clk_bf);
    scan_mode = 1'b1;
    #(SCAN_PERIOD_NS / 4.0);
    scan_en = 1'b1;
    for (int k = 0; k < SHIFT_CYCLES; k++) begin
      data = 20'(k * 32'h0009_E3B5) ^ 20'(k >> 3);
      scan_in = data;
      shift_data(data);
      shift_on = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
    shift_on = 1'b0;
    #(SCAN_PERIOD_NS / 4.0);
    scan_en = 1'b0;
    #(SCAN_PERIOD_NS / 4.0);
    scan_mode = 1'b0;
    scan_in = '0;

    // both resets at their minimum length bring back func
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready("shift and both resets");
    read_register(12'h00C, status);
    if (status !== 32'h0) mismatch($sformatf("STATUS 0x%08h after shift and both resets, expected 0", status));
    enable_beams();
    repeat (4 * RUN_SAMPLES) @(posedge clk_bf);
    read_register(12'h00C, status);
    if (status[3:0] !== 4'hF) mismatch($sformatf("STATUS 0x%08h after shift and both resets, expected four beams running", status));
    $display("shift: %0d scan_clk cycles, %0d wrapper cycles with a read and a write of one word in phase 3", SHIFT_CYCLES, scan_reads);
  endtask

  // both ports of every delay RAM at each clock edge in capture
  bit capture_on = 1'b0;
  int capture_cycle = 0;
  int capture_edges = 0;
  int same_word_edges = 0;

  function automatic void capture_edge(input int p, input int e, input logic read_enable, input logic write_enable,
                                       input logic [1:0] phase, input logic [7:0] read_address,
                                       input logic [7:0] write_address);
    if (!capture_on) return;
    if ($isunknown({read_enable, write_enable, phase}) || (read_enable && $isunknown(read_address))
        || (write_enable && $isunknown(write_address))) begin
      mismatch($sformatf("delay RAM u_part%0d.g_element[%0d] in capture cycle %0d: read %b of word %0d, write %b of word %0d, phase %0d",
                         p, e, capture_cycle, read_enable, read_address, write_enable, write_address, phase));
    end else if (read_enable && write_enable && phase == 2'd3) begin
      capture_edges++;
      if (read_address == write_address) begin
        same_word_edges++;
        if (same_word_edges == 1)
          $display("capture: first read and write of one word in phase 3 at %0.3f ns in capture cycle %0d, word %0d of u_part%0d.g_element[%0d]",
                   $realtime, capture_cycle, read_address, p, e);
      end
    end
  endfunction

  for (genvar e = 0; e < E; e++) begin : g_part0_capture
    always @(posedge dut.u_part0.g_element[e].u_ram.clk_read)
      capture_edge(0, e, dut.u_part0.g_element[e].u_ram.read_enable, dut.u_part0.g_element[e].u_ram.write_enable,
                   dut.u_part0.g_element[e].u_ram.phase, dut.u_part0.g_element[e].u_ram.read_address,
                   dut.u_part0.g_element[e].u_ram.write_address);
  end

  for (genvar e = 0; e < E; e++) begin : g_part1_capture
    always @(posedge dut.u_part1.g_element[e].u_ram.clk_read)
      capture_edge(1, e, dut.u_part1.g_element[e].u_ram.read_enable, dut.u_part1.g_element[e].u_ram.write_enable,
                   dut.u_part1.g_element[e].u_ram.phase, dut.u_part1.g_element[e].u_ram.read_address,
                   dut.u_part1.g_element[e].u_ram.write_address);
  end

  for (genvar e = 0; e < E; e++) begin : g_part2_capture
    always @(posedge dut.u_part2.g_element[e].u_ram.clk_read)
      capture_edge(2, e, dut.u_part2.g_element[e].u_ram.read_enable, dut.u_part2.g_element[e].u_ram.write_enable,
                   dut.u_part2.g_element[e].u_ram.phase, dut.u_part2.g_element[e].u_ram.read_address,
                   dut.u_part2.g_element[e].u_ram.write_address);
  end

  for (genvar e = 0; e < E; e++) begin : g_part3_capture
    always @(posedge dut.u_part3.g_element[e].u_ram.clk_read)
      capture_edge(3, e, dut.u_part3.g_element[e].u_ram.read_enable, dut.u_part3.g_element[e].u_ram.write_enable,
                   dut.u_part3.g_element[e].u_ram.phase, dut.u_part3.g_element[e].u_ram.read_address,
                   dut.u_part3.g_element[e].u_ram.write_address);
  end

  // calibration of every element and three points for each beam
  function automatic logic [63:0] point(input int sx, input int sy, input int rx, input int ry, input int dwell,
                                         input bit last);
    return {last, 11'(dwell), 8'd128, 8'(ry), 8'(rx), 14'(sy), 14'(sx)};
  endfunction

  task automatic configure_beams();
    logic [63:0] entry;
    write_register(A_CARRIER_RATIO, 32'h0000_0140);
    for (int g = 0; g < dbf_pkg::ELEMENTS; g++) begin
      write_register(A_CAL + 12'(16 * g), {16'd0, 8'(g / 4 - 1), 8'(g % 4 - 2)});
      write_register(A_CAL + 12'(16 * g + 4), 32'((40 + 9 * g) << 16) | 32'(g * 32'h1357));
      write_register(A_CAL + 12'(16 * g + 8), {4'd0, 12'(1500 - 40 * g), 4'd0, 12'(900 + 50 * g)});
    end
    for (int b = 0; b < 4; b++) begin
      write_register(A_TRAJ_ADDR, 32'(256 * b));
      for (int t = 0; t < 3; t++) begin
        entry = point(300 * (b + 1) - 250 * t, 200 * t - 180 * b, 40 - 25 * t + 7 * b, 13 * b - 30 + 20 * t,
                      100 + 10 * t, t == 2);
        write_register(A_TRAJ_LO, entry[31:0]);
        write_register(A_TRAJ_HI, entry[63:32]);
      end
    end
    write_register(A_CTRL, 32'hF);
  endtask

  // beams 0 to 2 running and the first point of beam 3 still loading, then capture from the
  // middle of phase 1, with ram_2p's assertion on. the partitions take every other reload word
  // in capture and, from phase 1 or 2, some commits, so beam 3 starts on delays that its job
  // never wrote.
  task automatic test_capture();
    logic [31:0] status;
    configure_beams();
    status = '0;
    for (int k = 0; k < STATUS_TRIES && status[3:0] !== 4'b0111; k++) read_register(A_STATUS, status);
    if (status[3:0] !== 4'b0111)
      mismatch($sformatf("STATUS 0x%08h before capture, expected beams 0 to 2 running and beam 3 loading", status));

    @(posedge cnv_clk);
    @(negedge clk_bf);
    @(negedge clk_bf);
    scan_mode = 1'b1;
    capture_on = 1'b1;
    for (int k = 0; k < CAPTURE_CYCLES; k++) begin
      capture_cycle = k;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
    capture_on = 1'b0;
    $display("capture: %0d scan_clk cycles, %0d delay RAM edges with a read and a write in phase 3, %0d of them of one word",
             CAPTURE_CYCLES, capture_edges, same_word_edges);
  endtask

  initial begin
    logic [31:0] rdata;
    if (!$value$plusargs("test=%s", test_name)) test_name = "rst_n";
    if (test_name != "rst_n" && test_name != "presetn" && test_name != "shift" && test_name != "capture")
      $fatal(1, "+test takes rst_n, presetn, shift or capture");
    $display("tb_reset_step: %s", test_name);

    #(1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      stream();
    join_none
    wait_ready("the first reset");

    if (test_name == "rst_n") test_core_reset();
    else if (test_name == "presetn") test_apb_reset();
    else if (test_name == "shift") test_shift();
    else test_capture();
    watch_on = 1'b0;

    // the checks must have seen what they watch
    if ((test_name == "rst_n" || test_name == "presetn") && ram_edges == 0) mismatch("no RAM clock edge seen");
    if ((test_name == "rst_n" || test_name == "presetn") && apb_changes == 0) mismatch("no change of the APB request seen");
    if (test_name == "shift" && scan_reads < SHIFT_CYCLES / 16)
      mismatch($sformatf("%0d wrapper cycles in shift with a read and a write of one word in phase 3", scan_reads));
    if (test_name == "capture" && same_word_edges == 0) mismatch("no read and write of one word in phase 3 in capture");
    if (test_name == "rst_n" && windows_hit != CORE_TRIALS)
      mismatch($sformatf("rst_n met a TRAJ_HI write in %0d of %0d trials", windows_hit, CORE_TRIALS));
    if (test_name == "presetn" && requests_cut < APB_TRIALS / 2)
      mismatch($sformatf("presetn fell with the request high in %0d of %0d trials", requests_cut, APB_TRIALS));

    if (violations == 0 && mismatches == 0) begin
      if (test_name == "shift")
        $display("STEP PASS: shift, %0d scan_clk cycles and both resets", SHIFT_CYCLES);
      else if (test_name == "capture")
        $display("STEP PASS: capture, %0d scan_clk cycles, %0d reads and writes of one word in phase 3", CAPTURE_CYCLES,
                 same_word_edges);
      else
        $display("STEP PASS: %s, %0d RAM clock edges and %0d changes of the APB request checked, %0d trials",
                 test_name, ram_edges, apb_changes, test_name == "rst_n" ? CORE_TRIALS : APB_TRIALS);
    end else begin
      $display("STEP FAIL: %s, %0d pin changes off their clock edge, %0d mismatches", test_name, violations, mismatches);
      $error("reset step check failed");
    end
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("STEP FAIL: %s, watchdog at 2 ms, %0d pin changes off their clock edge, %0d mismatches",
             test_name, violations, mismatches);
    $error("reset step check timed out");
    $finish;
  end

endmodule
