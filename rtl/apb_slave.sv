module apb_slave (
  input  logic        pclk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        core_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        access_req,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_write,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST,
    RESPOND
  } state_t;

  // core side through synchronizers
  logic ack_sync;
  logic core_alive;
  logic core_in_reset;

  sync_2ff u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(access_ack),
    .q(ack_sync)
  );

  // after presetn the core counts as in reset until its own reset is seen released
  sync_2ff u_core_reset_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_rst_n),
    .q(core_alive)
  );

  assign core_in_reset = !core_alive;

  // handshake state
  state_t state;
  logic   recovering;
  logic   read_response;
  logic   idle;
  logic   setup;
  logic   waiting;
  logic   refuse;
  logic   launch;
  logic   finish;
  logic   ready_state;
  logic   error_state;

  // An access whose held address is not in the register map finishes with PSLVERR. It takes the
  // same handshake as a mapped one, so the core reads zero and writes nothing there.
  logic unmapped;

  assign unmapped = access_addr[1:0] != 2'd0
      || !((access_addr[11:6] == 6'h00 && access_addr[5:2] <= 4'd12)
        || (access_addr[11:8] == 4'h1 && access_addr[7:6] != 2'd3 && access_addr[3:2] != 2'd3)
        || (access_addr[11:4] == 8'h40 && access_addr[3:2] != 2'd3));

  assign idle = !access_req && !ack_sync;
  assign setup = psel && !penable;
  assign waiting = (state == IDLE && setup) || state == HOLD;

  // after a reset the slave refuses accesses until both sides are idle
  assign refuse = waiting && (core_in_reset || (recovering && !idle));
  assign launch = waiting && !refuse && idle;
  assign finish = state == REQUEST && !core_in_reset && ack_sync;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_req <= 1'b0;
      ready_state <= 1'b0;
      error_state <= 1'b0;
      read_response <= 1'b0;
    end else begin
      case (state)
        IDLE,
        HOLD: begin
          if (refuse) begin
            state <= RESPOND;
            ready_state <= 1'b1;
            error_state <= 1'b1;
          end else if (launch) begin
            state <= REQUEST;
            access_req <= 1'b1;
          end else if (waiting) begin
            state <= HOLD;
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            state <= RESPOND;
            access_req <= 1'b0;
            ready_state <= 1'b1;
            error_state <= 1'b1;
          end else if (ack_sync) begin
            state <= RESPOND;
            access_req <= 1'b0;
            ready_state <= 1'b1;
            error_state <= unmapped;
            read_response <= !access_write;
          end
        end
        default: begin
          state <= IDLE;
          ready_state <= 1'b0;
          error_state <= 1'b0;
          read_response <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      recovering <= 1'b1;
    end else if (core_in_reset) begin
      recovering <= 1'b1;
    end else if (idle) begin
      recovering <= 1'b0;
    end
  end

  // held access and read data, without reset so that no reset changes an access under way
  always_ff @(posedge pclk) begin
    if (launch) begin
      access_addr <= paddr;
      access_wdata <= pwdata;
      access_write <= pwrite;
    end
  end

  logic [31:0] read_data;

  always_ff @(posedge pclk) begin
    if (finish && !access_write) begin
      read_data <= access_rdata;
    end
  end

  assign prdata = read_response ? read_data : '0;

  // missed setup
  // The reset synchronizer still holds the slave at the second pclk edge after presetn, so an
  // access whose setup is sampled there is refused from this flop. It has no reset because it
  // must load at that edge, and the synchronized reset masks it while presetn is low.
  logic missed;

  always_ff @(posedge pclk) begin
    missed <= psel && !rst_n;
  end

  assign pready = ready_state || (missed && rst_n);
  assign pslverr = error_state || (missed && rst_n);

endmodule
