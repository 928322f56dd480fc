`timescale 1ns / 1ps

module apb_tb;
  import dbf_pkg::*;

  logic clk_bf = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #3.333 clk_bf = !clk_bf;

  initial begin
    #1.7;
    forever #10 pclk = !pclk;
  end

  logic clk_bf_gated;
  logic pclk_root;
  logic core_rst_n;
  logic apb_rst_n;
  logic [1:0] phase;

  // verilator lint_off UNUSEDSIGNAL
  logic clk_half;
  logic clk_qtr;
  logic [PARTS-1:0][1:0] part_phase;
  logic cnv_clk;
  logic beam_clk;
  // verilator lint_on UNUSEDSIGNAL

  clk_rst u_clk_rst (
    .clk_bf(clk_bf),
    .pclk(pclk),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .rst_n(rst_n),
    .presetn(presetn),
    .clk_bf_gated(clk_bf_gated),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .pclk_root(pclk_root),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .phase(phase),
    .part_phase(part_phase),
    .cnv_clk(cnv_clk),
    .beam_clk(beam_clk)
  );

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        access_req;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        access_ack;
  logic [31:0] access_rdata;

  apb_slave u_apb_slave (
    .pclk(pclk_root),
    .rst_n(apb_rst_n),
    .core_rst_n(core_rst_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .access_req(access_req),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_write(access_write),
    .access_ack(access_ack),
    .access_rdata(access_rdata)
  );

  // steering side, driven by the testbench
  logic [BEAMS-1:0]           beam_enable;
  logic [15:0]                carrier_ratio;
  logic [ELEMENT_INDEX_W-1:0] cal_index = '0;
  logic [7:0]                 cal_x;
  logic [7:0]                 cal_y;
  logic [DELAY_W-1:0]         cal_offset;
  logic [WEIGHT_W-1:0]        cal_gain_i;
  logic [WEIGHT_W-1:0]        cal_gain_q;
  logic                       job_busy = 1'b0;
  logic                       traj_req;
  logic                       traj_write;
  logic [1:0]                 traj_beam;
  logic [7:0]                 traj_entry;
  logic [63:0]                traj_wdata;
  logic                       traj_done = 1'b0;
  logic [63:0]                traj_rdata = '0;
  logic [BEAMS-1:0]           running = 4'b0101;
  logic [BEAMS-1:0]           range_set;
  logic [BEAMS-1:0]           range_pulse = '0;
  logic                       set_on_clear = 1'b0;
  logic [BEAMS-1:0]           dwell_set = '0;
  logic [BEAMS-1:0]           phase_set = '0;
  logic [15:0]                sample_count = 16'h1234;
  logic [BEAMS-1:0][15:0]     start_sample = {16'h0444, 16'h0333, 16'h0222, 16'h0111};
  logic [BEAMS-1:0][7:0]      point = {8'h44, 8'h33, 8'h22, 8'h11};

  // a flag set in exactly the cycle that writes its clear
  assign range_set = range_pulse | {3'd0, set_on_clear && u_regs.write_strobe && u_regs.hit_status};

  regs u_regs (
    .clk_bf(clk_bf_gated),
    .rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .access_req(access_req),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_write(access_write),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .beam_enable(beam_enable),
    .carrier_ratio(carrier_ratio),
    .cal_index(cal_index),
    .cal_x(cal_x),
    .cal_y(cal_y),
    .cal_offset(cal_offset),
    .cal_gain_i(cal_gain_i),
    .cal_gain_q(cal_gain_q),
    .job_busy(job_busy),
    .traj_req(traj_req),
    .traj_write(traj_write),
    .traj_beam(traj_beam),
    .traj_entry(traj_entry),
    .traj_wdata(traj_wdata),
    .traj_done(traj_done),
    .traj_rdata(traj_rdata),
    .running(running),
    .range_set(range_set),
    .dwell_set(dwell_set),
    .phase_set(phase_set),
    .sample_count(sample_count),
    .start_sample(start_sample),
    .point(point)
  );

  // trajectory RAMs as the steering engine serves them, done high for one clk_half cycle
  logic [63:0] traj_ram [BEAMS][256];
  int          traj_step = 0;

  always @(posedge clk_bf_gated) begin
    case (traj_step)
      0: if (traj_req) traj_step <= 1;
      1: begin
        if (traj_write) begin
          traj_ram[traj_beam][traj_entry] <= traj_wdata;
        end else begin
          traj_rdata <= traj_ram[traj_beam][traj_entry];
        end
        traj_done <= 1'b1;
        traj_step <= 2;
      end
      2: traj_step <= 3;
      default: begin
        traj_done <= 1'b0;
        traj_step <= 0;
      end
    endcase
  end

  int errors = 0;
  int checks = 0;

  task automatic fail(string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  task automatic expect_equal(string what, logic [31:0] value, logic [31:0] expected);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s is %h, expected %h", what, value, expected));
    end
  endtask

  // APB3 master, driving just after each rising edge and sampling at the falling edge, so that
  // no race with the slave's registers arises; cycles counts the access cycles until PREADY
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output int cycles);
    logic done;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    cycles = 0;
    do begin
      @(negedge pclk);
      cycles++;
      done = pready;
      read_data = prdata;
      error = pslverr;
      @(posedge pclk);
    end while (!done && cycles < 400);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    int cycles;
    apb(1'b1, addr, data, unused, error, cycles);
    checks++;
    if (error || cycles >= 400) begin
      fail($sformatf("write of %h: error %b after %0d cycles", addr, error, cycles));
    end
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    int cycles;
    apb(1'b0, addr, '0, value, error, cycles);
    checks++;
    if (error || cycles >= 400) begin
      fail($sformatf("read of %h: error %b after %0d cycles", addr, error, cycles));
    end
    expect_equal($sformatf("register %h", addr), value, expected);
  endtask

  // an address outside the register map takes the handshake and ends with PSLVERR
  task automatic hole_check(input logic write, input logic [11:0] addr);
    logic [31:0] value;
    logic error;
    int cycles;
    apb(write, addr, 32'hFFFF_FFFF, value, error, cycles);
    checks++;
    if (error !== 1'b1 || cycles < 2 || cycles >= 400) begin
      fail($sformatf("%s of hole %h: error %b after %0d cycles", write ? "write" : "read", addr, error, cycles));
    end
    if (!write) begin
      expect_equal($sformatf("hole %h", addr), value, 32'h0);
    end
  endtask

  // protocol checks in the middle of every pclk cycle
  always @(negedge pclk) begin
    if (pready && !(psel && penable)) begin
      fail("PREADY outside the access phase");
    end
    if (pslverr && !pready) begin
      fail("PSLVERR without PREADY");
    end
    if (!presetn && (pready || pslverr || prdata != '0)) begin
      fail("slave outputs not low during presetn");
    end
  end

  task automatic refused(input string when);
    logic [31:0] value;
    logic error;
    int cycles;
    apb(1'b1, 12'h004, 32'hF, value, error, cycles);
    checks++;
    if (!error || cycles != 1) begin
      fail($sformatf("%s: access not refused in its first cycle (error %b, %0d cycles)", when,
                     error, cycles));
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] expected;
    logic error;
    int cycles;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int b = 0; b < BEAMS; b++) begin
      for (int t = 0; t < 256; t++) begin
        traj_ram[b][t] = {$urandom, $urandom};
      end
    end

    // both resets for 80 ns, then the first access after the idle bound
    #80;
    rst_n = 1'b1;
    presetn = 1'b1;
    #(4 * 20 + 6 * 6.666);
    read_check(12'h000, 32'h44424603);

    // registers and the map's holes
    write_ok(12'h004, 32'hFFFF_FFF5);
    read_check(12'h004, 32'h5);
    write_ok(12'h008, 32'hABCD_1234);
    read_check(12'h008, 32'h1234);
    read_check(12'h010, 32'h1234);
    for (int b = 0; b < BEAMS; b++) begin
      read_check(12'h014 + 12'(4 * b), 32'(start_sample[b]));
      read_check(12'h024 + 12'(4 * b), 32'(point[b]));
    end
    read_check(12'h00C, 32'h5);
    hole_check(1'b0, 12'h034);
    hole_check(1'b0, 12'h10C);
    hole_check(1'b0, 12'h7FC);
    hole_check(1'b1, 12'h100 + 12'(16 * ELEMENTS));
    hole_check(1'b0, 12'h100 + 12'(16 * ELEMENTS));
    hole_check(1'b0, 12'h102);
    hole_check(1'b1, 12'h7FC);
    hole_check(1'b1, 12'h006);
    hole_check(1'b1, 12'h009);
    hole_check(1'b0, 12'h001);
    hole_check(1'b1, 12'h0FC);
    hole_check(1'b1, 12'h200);
    hole_check(1'b0, 12'h3FC);
    hole_check(1'b1, 12'h40C);
    hole_check(1'b1, 12'h804);
    hole_check(1'b0, 12'hFFC);
    read_check(12'h000, 32'h44424603);
    read_check(12'h004, 32'h5);
    read_check(12'h008, 32'h1234);
    for (int k = 0; k < 12; k++) begin
      int g;
      int field;
      logic [31:0] data;
      g = int'($urandom_range(ELEMENTS - 1));
      field = int'($urandom_range(2));
      data = $urandom;
      write_ok(12'h100 + 12'(16 * g + 4 * field), data);
      expected = field == 0 ? data & 32'hFFFF : field == 1 ? data & 32'h1FF_FFFF : data & 32'h0FFF_0FFF;
      read_check(12'h100 + 12'(16 * g + 4 * field), expected);
      if (field == 1) begin
        cal_index = ELEMENT_INDEX_W'(g);
        #1;
        expect_equal("cal_offset to the steering engine", 32'(cal_offset), expected);
      end
    end

    // sticky flags, write 1 to clear, and a set in the clearing cycle wins
    @(posedge clk_bf_gated);
    #1;
    range_pulse = 4'b0011;
    dwell_set = 4'b0100;
    phase_set = 4'b1000;
    @(posedge clk_bf_gated);
    #1;
    range_pulse = '0;
    dwell_set = '0;
    phase_set = '0;
    read_check(12'h00C, 32'h0008_4305);
    set_on_clear = 1'b1;
    write_ok(12'h00C, 32'h000F_FF00);
    set_on_clear = 1'b0;
    read_check(12'h00C, 32'h0000_0105);
    write_ok(12'h00C, 32'h0000_0100);
    read_check(12'h00C, 32'h0000_0005);

    // trajectory window: staging, write with advance, read back with advance
    write_ok(12'h400, 32'h0000_02FE);
    for (int k = 0; k < 3; k++) begin
      write_ok(12'h404, 32'h1111_0000 + 32'(k));
      write_ok(12'h408, 32'h2222_0000 + 32'(k));
    end
    read_check(12'h400, 32'h0000_0201);
    for (int k = 0; k < 3; k++) begin
      expect_equal("trajectory word low", traj_ram[2][8'(8'hFE + k)][31:0], 32'h1111_0000 + 32'(k));
      expect_equal("trajectory word high", traj_ram[2][8'(8'hFE + k)][63:32], 32'h2222_0000 + 32'(k));
    end
    write_ok(12'h400, 32'h0000_0110);
    for (int k = 0; k < 2; k++) begin
      read_check(12'h404, traj_ram[1][8'h10 + 8'(k)][31:0]);
      read_check(12'h408, traj_ram[1][8'h10 + 8'(k)][63:32]);
    end
    read_check(12'h400, 32'h0000_0112);

    // a configuration write waits for the running job
    job_busy = 1'b1;
    fork
      write_ok(12'h008, 32'h0000_0077);
      begin
        #400;
        checks++;
        if (carrier_ratio != 16'h1234 || pready) begin
          fail("carrier ratio written while a job runs");
        end
        job_busy = 1'b0;
      end
    join
    read_check(12'h008, 32'h77);

    // rst_n alone: refused during the reset, served after the bound
    #7;
    rst_n = 1'b0;
    #60;
    refused("core reset");
    #20;
    rst_n = 1'b1;
    #(4 * 20 + 6 * 6.666);
    read_check(12'h004, 32'h0);
    read_check(12'h000, 32'h44424603);

    // rst_n in the middle of an access to a stalled configuration write
    job_busy = 1'b1;
    fork
      begin
        apb(1'b1, 12'h008, 32'h55, value, error, cycles);
        checks++;
        if (!error) begin
          fail("access cut by rst_n not answered with PSLVERR");
        end
      end
      begin
        #200;
        rst_n = 1'b0;
        #80;
        rst_n = 1'b1;
      end
    join
    job_busy = 1'b0;
    #(4 * 20 + 6 * 6.666);
    read_check(12'h008, 32'h0);

    // presetn alone in the middle of a write: the write completes in the core
    write_ok(12'h004, 32'h3);
    fork
      begin
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = 1'b1;
        paddr = 12'h004;
        pwdata = 32'hC;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        wait (access_req);
        #50;
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        #80;
        presetn = 1'b1;
      end
    join
    #(4 * 20 + 6 * 6.666);
    read_check(12'h004, 32'hC);
    read_check(12'h000, 32'h44424603);

    // presetn during a read that waits for the trajectory RAM
    write_ok(12'h400, 32'h0000_0005);
    fork
      begin
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'h404;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        wait (access_req);
        #10;
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        #80;
        presetn = 1'b1;
      end
    join
    #(4 * 20 + 6 * 6.666);
    read_check(12'h408, traj_ram[0][5][63:32]);
    read_check(12'h400, 32'h0000_0006);

    // both resets together
    rst_n = 1'b0;
    presetn = 1'b0;
    #80;
    presetn = 1'b1;
    #40;
    refused("core reset after presetn");
    rst_n = 1'b1;
    #(4 * 20 + 6 * 6.666);
    read_check(12'h000, 32'h44424603);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("apb_tb failed");
    end
    $finish;
  end

endmodule
