module regs
  import dbf_pkg::*;
(
  input  logic                          clk_bf,
  input  logic                          rst_n,
  input  logic                          apb_rst_n,
  input  logic                          scan_en,
  input  logic                          access_req,
  input  logic [11:0]                   access_addr,
  input  logic [31:0]                   access_wdata,
  input  logic                          access_write,
  output logic                          access_ack,
  output logic [31:0]                   access_rdata,
  output logic [BEAMS-1:0]              beam_enable,
  output logic [15:0]                   carrier_ratio,
  input  logic [ELEMENT_INDEX_W-1:0]        cal_index,
  output logic [7:0]                    cal_x,
  output logic [7:0]                    cal_y,
  output logic [DELAY_W-1:0]            cal_offset,
  output logic [WEIGHT_W-1:0]           cal_gain_i,
  output logic [WEIGHT_W-1:0]           cal_gain_q,
  input  logic                          job_busy,
  output logic                          traj_req,
  output logic                          traj_write,
  output logic [1:0]                    traj_beam,
  output logic [7:0]                    traj_entry,
  output logic [63:0]                   traj_wdata,
  input  logic                          traj_done,
  input  logic [63:0]                   traj_rdata,
  input  logic [BEAMS-1:0]              running,
  input  logic [BEAMS-1:0]              range_set,
  input  logic [BEAMS-1:0]              weight_set,
  input  logic [BEAMS-1:0]              dwell_set,
  input  logic [BEAMS-1:0]              phase_set,
  input  logic [15:0]                   sample_count,
  input  logic [BEAMS-1:0][15:0]        start_sample,
  input  logic [BEAMS-1:0][7:0]         point
);

  // ID: the design in bits 31:8 and the revision in bits 7:0, each revision bit from a tie cell
  localparam logic [23:0] ID_DESIGN = 24'h444246;
  localparam logic [7:0] REVISION = 8'h03;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CARRIER_RATIO = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_SAMPLE_COUNT = 12'h010;
  localparam logic [11:0] ADDR_START_SAMPLE = 12'h014;
  localparam logic [11:0] ADDR_POINT = 12'h024;
  localparam logic [11:0] ADDR_CAL = 12'h100;
  localparam logic [11:0] ADDR_TRAJ_ADDR = 12'h400;
  localparam logic [11:0] ADDR_TRAJ_LO = 12'h404;
  localparam logic [11:0] ADDR_TRAJ_HI = 12'h408;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    MEMORY,
    ACKNOWLEDGE
  } state_t;

  // pclk side through synchronizers
  logic req_sync;
  logic apb_in_reset;

  sync_2ff u_req_sync (
    .clk(clk_bf),
    .rst_n(rst_n),
    .d(access_req),
    .q(req_sync)
  );

  sync_2ff u_apb_reset_sync (
    .clk(clk_bf),
    .rst_n(rst_n),
    .d(!apb_rst_n),
    .q(apb_in_reset)
  );

  // command registers, loaded from the held access once it is synchronized
  state_t      state;
  logic        start;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic        command_write;

  assign start = state == IDLE && req_sync && !apb_in_reset;

  logic command_clk;

  clock_gate u_command_gate (
    .clk(clk_bf),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  // address and direction are reset, because the register gates below decode them
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_addr <= '0;
      command_write <= 1'b0;
    end else begin
      command_addr <= access_addr;
      command_write <= access_write;
    end
  end

  always_ff @(posedge command_clk) begin
    command_wdata <= access_wdata;
  end

  // address decode
  logic [ELEMENTS-1:0] hit_element;
  logic [1:0]          cal_field;
  logic                hit_cal;
  logic        hit_ctrl;
  logic        hit_ratio;
  logic        hit_status;
  logic        hit_traj_addr;
  logic        hit_traj_lo;
  logic        hit_traj_hi;

  // element g at ADDR_CAL + 16g, compared as a constant to keep the write enables shallow
  assign cal_field = command_addr[3:2];

  always_comb begin
    for (int g = 0; g < ELEMENTS; g++) begin
      hit_element[g] = command_addr[11:4] == ADDR_CAL[11:4] + 8'(g) && cal_field != 2'd3
                       && command_addr[1:0] == 2'd0;
    end
  end

  assign hit_cal = |hit_element;
  assign hit_ctrl = command_addr == ADDR_CTRL;
  assign hit_ratio = command_addr == ADDR_CARRIER_RATIO;
  assign hit_status = command_addr == ADDR_STATUS;
  assign hit_traj_addr = command_addr == ADDR_TRAJ_ADDR;
  assign hit_traj_lo = command_addr == ADDR_TRAJ_LO;
  assign hit_traj_hi = command_addr == ADDR_TRAJ_HI;

  // access steps
  // A write of the steering configuration waits while a job runs, so that every job sees one
  // configuration from its start to its end.
  logic memory_access;
  logic stall;
  logic complete_now;
  logic memory_done;
  logic complete;
  logic write_strobe;

  assign memory_access = command_write ? hit_traj_hi : hit_traj_lo;
  assign stall = command_write && (hit_ratio || hit_cal) && job_busy;
  assign complete_now = state == EXECUTE && !memory_access && !stall;
  assign memory_done = state == MEMORY && traj_done;
  assign complete = complete_now || memory_done;
  assign write_strobe = complete_now && command_write;

  // An access is cut when its request falls, or presetn is seen, before the core answers it. The
  // core still completes it, but answers nothing, because the request that stands by then is the
  // next access's.
  logic cut;

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      cut <= 1'b0;
    end else if (start) begin
      cut <= 1'b0;
    end else if ((state == EXECUTE || state == MEMORY) && (!req_sync || apb_in_reset)) begin
      cut <= 1'b1;
    end
  end

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_ack <= 1'b0;
      traj_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE,
        MEMORY: begin
          if (state == EXECUTE && memory_access) begin
            state <= MEMORY;
            traj_req <= 1'b1;
          end
          if (memory_done) begin
            traj_req <= 1'b0;
          end
          // the core finishes an access even when presetn has cleared the request meanwhile
          if (complete) begin
            if (req_sync && !apb_in_reset && !cut) begin
              state <= ACKNOWLEDGE;
              access_ack <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (!req_sync || apb_in_reset) begin
            state <= IDLE;
            access_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // control and configuration
  logic [BEAMS-1:0]                 range_err;
  logic [BEAMS-1:0]                 dwell_err;
  logic [BEAMS-1:0]                 phase_err;
  logic [BEAMS-1:0]                 weight_err;
  logic [BEAMS-1:0]                 range_clear;
  logic [BEAMS-1:0]                 dwell_clear;
  logic [BEAMS-1:0]                 phase_clear;
  logic [BEAMS-1:0]                 weight_clear;
  logic [ELEMENTS-1:0][15:0]        cal_position;
  logic [ELEMENTS-1:0][DELAY_W-1:0] cal_delay;
  logic [ELEMENTS-1:0][23:0]        cal_gain;

  assign range_clear = write_strobe && hit_status ? command_wdata[11:8] : '0;
  assign dwell_clear = write_strobe && hit_status ? command_wdata[15:12] : '0;
  assign phase_clear = write_strobe && hit_status ? command_wdata[19:16] : '0;
  assign weight_clear = write_strobe && hit_status ? command_wdata[23:20] : '0;

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      beam_enable <= '0;
    end else if (write_strobe && hit_ctrl) begin
      beam_enable <= command_wdata[BEAMS-1:0];
    end
  end

  // gated registers open while a write to them executes, and load once it completes
  logic write_execute;
  logic ratio_clk;

  assign write_execute = state == EXECUTE && command_write;

  clock_gate u_ratio_gate (
    .clk(clk_bf),
    .enable(write_execute && hit_ratio),
    .test_enable(scan_en),
    .gated_clk(ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_ratio <= '0;
    end else if (write_strobe) begin
      carrier_ratio <= command_wdata[15:0];
    end
  end

  // sticky flags, setting wins over clearing
  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      range_err <= '0;
      dwell_err <= '0;
      phase_err <= '0;
      weight_err <= '0;
    end else begin
      range_err <= (range_err & ~range_clear) | range_set;
      dwell_err <= (dwell_err & ~dwell_clear) | dwell_set;
      phase_err <= (phase_err & ~phase_clear) | phase_set;
      weight_err <= (weight_err & ~weight_clear) | weight_set;
    end
  end

  // calibration table, a clock gate for each field of each element
  // A write that waits for the end of a job keeps its gate open, and loads when it completes.
  for (genvar g = 0; g < ELEMENTS; g++) begin : g_cal
    logic [2:0]         field_clk;
    logic [15:0]        position;
    logic [DELAY_W-1:0] delay;
    logic [23:0]        gain;

    for (genvar f = 0; f < 3; f++) begin : g_field
      clock_gate u_gate (
        .clk(clk_bf),
        .enable(write_execute && hit_element[g] && cal_field == 2'(f)),
        .test_enable(scan_en),
        .gated_clk(field_clk[f])
      );
    end

    always_ff @(posedge field_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
      end else if (write_strobe) begin
        position <= command_wdata[15:0];
      end
    end

    always_ff @(posedge field_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        delay <= '0;
      end else if (write_strobe) begin
        delay <= command_wdata[DELAY_W-1:0];
      end
    end

    always_ff @(posedge field_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        gain <= '0;
      end else if (write_strobe) begin
        gain <= {command_wdata[27:16], command_wdata[11:0]};
      end
    end

    assign cal_position[g] = position;
    assign cal_delay[g] = delay;
    assign cal_gain[g] = gain;
  end

  // element selected by the steering engine, which never asks past the last element
  always_comb begin
    cal_x = '0;
    cal_y = '0;
    cal_offset = '0;
    cal_gain_i = '0;
    cal_gain_q = '0;
    for (int g = 0; g < ELEMENTS; g++) begin
      if (cal_index == ELEMENT_INDEX_W'(g)) begin
        cal_x = cal_position[g][7:0];
        cal_y = cal_position[g][15:8];
        cal_offset = cal_delay[g];
        cal_gain_i = cal_gain[g][11:0];
        cal_gain_q = cal_gain[g][23:12];
      end
    end
  end

  // trajectory access window
  logic [9:0]  traj_addr;
  logic [31:0] traj_staging;
  logic [31:0] traj_held;
  logic        traj_advance;

  assign traj_advance = complete && hit_traj_hi;
  assign traj_write = command_write;
  assign traj_beam = traj_addr[9:8];
  assign traj_entry = traj_addr[7:0];
  assign traj_wdata = {command_wdata, traj_staging};

  logic staging_clk;

  clock_gate u_staging_gate (
    .clk(clk_bf),
    .enable(write_execute && hit_traj_lo),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      traj_staging <= '0;
    end else if (write_strobe) begin
      traj_staging <= command_wdata;
    end
  end

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      traj_addr <= '0;
      traj_held <= '0;
    end else begin
      if (write_strobe && hit_traj_addr) begin
        traj_addr <= command_wdata[9:0];
      end
      if (memory_done && !command_write) begin
        traj_held <= traj_rdata[63:32];
      end
      if (traj_advance) begin
        traj_addr[7:0] <= traj_addr[7:0] + 8'd1;
      end
    end
  end

  // revision byte
  logic [7:0] revision;

  for (genvar b = 0; b < 8; b++) begin : g_revision
    revision_bit #(.VALUE(REVISION[b])) u_bit (.value(revision[b]));
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (command_addr)
      ADDR_ID: read_value = {ID_DESIGN, revision};
      ADDR_CTRL: read_value[BEAMS-1:0] = beam_enable;
      ADDR_CARRIER_RATIO: read_value[15:0] = carrier_ratio;
      ADDR_STATUS: read_value = {12'd0, phase_err, dwell_err, range_err, 4'd0, running};
      ADDR_SAMPLE_COUNT: read_value[15:0] = sample_count;
      ADDR_TRAJ_ADDR: read_value[9:0] = traj_addr;
      ADDR_TRAJ_HI: read_value = traj_held;
      default: read_value = '0;
    endcase
    for (int b = 0; b < BEAMS; b++) begin
      if (command_addr == ADDR_START_SAMPLE + 12'(4 * b)) begin
        read_value[15:0] = start_sample[b];
      end
      if (command_addr == ADDR_POINT + 12'(4 * b)) begin
        read_value[7:0] = point[b];
      end
    end
    for (int g = 0; g < ELEMENTS; g++) begin
      if (hit_element[g]) begin
        case (cal_field)
          2'd0: read_value[15:0] = cal_position[g];
          2'd1: read_value[DELAY_W-1:0] = cal_delay[g];
          default: read_value = {4'd0, cal_gain[g][23:12], 4'd0, cal_gain[g][11:0]};
        endcase
      end
    end
    // WEIGHT_ERR joins the read after the other sources, so that their read path stays as it is
    if (hit_status) begin
      read_value[23:20] = weight_err;
    end
  end

  always_ff @(posedge clk_bf) begin
    if (complete_now && !command_write) begin
      access_rdata <= read_value;
    end else if (memory_done && !command_write) begin
      access_rdata <= traj_rdata[31:0];
    end
  end

endmodule
