module window_reader
  import dbf_pkg::*;
(
  input  logic                                                clk_bf,
  input  logic                                                rst_n,
  input  logic [1:0]                                          phase,
  input  logic [BEAMS-1:0]                                    clk_window,
  input  logic                                                read_slot_live,
  input  logic [INDEX_W-1:0]                                  write_index,
  input  logic [FILL_W-1:0]                                   fill,
  input  logic [ELEMENTS_PER_PART-1:0][DELAY_INT_W-1:0]       read_delay_int,
  input  logic [ELEMENTS_PER_PART-1:0][1:0]                   read_step,
  input  logic [ELEMENTS_PER_PART-1:0]                        read_refill,
  output logic [ELEMENTS_PER_PART-1:0]                        read_enable,
  output logic [ELEMENTS_PER_PART-1:0][RAM_ADDR_W-1:0]        read_address,
  input  logic [ELEMENTS_PER_PART-1:0][RAM_DATA_W-1:0]        read_data,
  output logic                                                window_update,
  output logic [ELEMENTS_PER_PART-1:0][3:0][ELEM_W-1:0]       taps
);

  localparam int WORDS = 3;
  localparam int HIGH = ELEM_W;

  // window of each beam and element: high half of word top - 2, words top - 1 and top
  typedef struct packed {
    logic [WORDS-1:0]      valid;
    logic [RAM_DATA_W-1:0] top;
    logic [RAM_DATA_W-1:0] middle;
    logic [ELEM_W-1:0]     bottom_high;
  } window_t;

  typedef struct packed {
    logic       read;
    logic [1:0] slot;
    logic       shift;
    logic       clear;
    logic       odd;
    logic [3:0] zero;
  } read_tag_t;

  window_t [BEAMS-1:0][ELEMENTS_PER_PART-1:0] window;
  window_t [ELEMENTS_PER_PART-1:0]            window_next;
  read_tag_t [ELEMENTS_PER_PART-1:0]          read_tag;
  read_tag_t [ELEMENTS_PER_PART-1:0]          read_tag_issued;
  read_tag_t [ELEMENTS_PER_PART-1:0]          read_tag_returned;

  // read of beam phase: the highest invalid word that holds a tap
  always_comb begin
    for (int e = 0; e < ELEMENTS_PER_PART; e++) begin
      logic [INDEX_W-1:0]     newest;
      logic [WORDS-1:0]       valid_now;
      logic [WORDS-1:0]       valid_shifted;
      logic signed [FILL_W:0] headroom;
      logic [1:0]             below_top;

      newest = write_index - INDEX_W'(read_delay_int[e]);
      valid_now = window[phase][e].valid;

      read_tag[e].odd = newest[0];
      read_tag[e].clear = read_slot_live && read_step[e] == STEP_JUMP;
      read_tag[e].shift = read_slot_live && (read_step[e] == STEP_FALL || (read_step[e] == STEP_HOLD && !newest[0]));

      if (read_tag[e].clear) begin
        valid_shifted = '0;
      end else if (read_tag[e].shift) begin
        valid_shifted = {1'b0, valid_now[2:1]};
      end else begin
        valid_shifted = valid_now;
      end

      // word top - 2 holds a tap only when the newest tap is in the low half of top
      read_tag[e].read = read_slot_live;
      if (!valid_shifted[2]) begin
        read_tag[e].slot = 2'd2;
      end else if (!valid_shifted[1]) begin
        read_tag[e].slot = 2'd1;
      end else if (!valid_shifted[0] && !newest[0]) begin
        read_tag[e].slot = 2'd0;
      end else begin
        read_tag[e].slot = 2'd3;
        read_tag[e].read = 1'b0;
      end
      below_top = 2'd2 - read_tag[e].slot;

      read_enable[e] = read_tag[e].read;
      read_address[e] = newest[INDEX_W-1:1] - RAM_ADDR_W'(below_top);

      // taps not written since reset, oldest tap in bit 0
      headroom = $signed({1'b0, fill}) - $signed(FILL_W'(read_delay_int[e]));
      if (!read_slot_live || read_refill[e]) begin
        read_tag[e].zero = 4'b1111;
      end else begin
        read_tag[e].zero[0] = headroom <= 2;
        read_tag[e].zero[1] = headroom <= 1;
        read_tag[e].zero[2] = headroom <= 0;
        read_tag[e].zero[3] = headroom < 0;
      end
    end
  end

  // tags wait for the read data register
  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      read_tag_issued <= '0;
      read_tag_returned <= '0;
    end else begin
      read_tag_issued <= read_tag;
      read_tag_returned <= read_tag_issued;
    end
  end

  // window update and tap select of beam phase - 2
  logic [1:0] update_beam;
  logic [ELEMENTS_PER_PART-1:0][3:0][ELEM_W-1:0] taps_next;
  logic [ELEMENTS_PER_PART-1:0] element_update;

  assign update_beam = phase - 2'd2;

  always_comb begin
    for (int e = 0; e < ELEMENTS_PER_PART; e++) begin
      window_t   old;
      read_tag_t tag;
      logic [ELEM_W-1:0]     bottom_high;
      logic [RAM_DATA_W-1:0] middle;
      logic [RAM_DATA_W-1:0] top;
      logic [WORDS-1:0]      valid;
      logic [3:0][ELEM_W-1:0] selected;

      old = window[update_beam][e];
      tag = read_tag_returned[e];

      if (tag.shift) begin
        bottom_high = old.middle[RAM_DATA_W-1:HIGH];
        middle = old.top;
      end else begin
        bottom_high = old.bottom_high;
        middle = old.middle;
      end
      top = old.top;

      if (tag.clear) begin
        valid = '0;
      end else if (tag.shift) begin
        valid = {1'b0, old.valid[2:1]};
      end else begin
        valid = old.valid;
      end

      if (tag.read) begin
        case (tag.slot)
          2'd0: begin
            bottom_high = read_data[e][RAM_DATA_W-1:HIGH];
            valid[0] = 1'b1;
          end
          2'd1: begin
            middle = read_data[e];
            valid[1] = 1'b1;
          end
          default: begin
            top = read_data[e];
            valid[2] = 1'b1;
          end
        endcase
      end

      window_next[e].bottom_high = bottom_high;
      window_next[e].middle = middle;
      window_next[e].top = top;
      window_next[e].valid = valid;
      element_update[e] = tag.read || tag.shift || tag.clear;

      // taps x[m-2] to x[m+1], x[m+1] in the half of top that odd selects
      if (tag.odd) begin
        selected[0] = middle[HIGH-1:0];
        selected[1] = middle[RAM_DATA_W-1:HIGH];
        selected[2] = top[HIGH-1:0];
        selected[3] = top[RAM_DATA_W-1:HIGH];
      end else begin
        selected[0] = bottom_high;
        selected[1] = middle[HIGH-1:0];
        selected[2] = middle[RAM_DATA_W-1:HIGH];
        selected[3] = top[HIGH-1:0];
      end

      for (int k = 0; k < 4; k++) begin
        taps_next[e][k] = selected[k] & {ELEM_W{!tag.zero[k]}};
      end
    end
  end

  assign window_update = |element_update;

  for (genvar b = 0; b < BEAMS; b++) begin : g_bank
    window_t [ELEMENTS_PER_PART-1:0] window_bank;

    always_ff @(posedge clk_window[b] or negedge rst_n) begin
      if (!rst_n) begin
        window_bank <= '0;
      end else begin
        window_bank <= window_next;
      end
    end

    assign window[b] = window_bank;
  end

  always_ff @(posedge clk_bf or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else begin
      taps <= taps_next;
    end
  end

endmodule
