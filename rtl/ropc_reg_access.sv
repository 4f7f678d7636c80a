// Core side of the APB handshake.
// A request seen through the synchroniser is captured, run once against the register
// file, and answered with rdata and err held under ack until the request falls. For a
// short time after core reset every request is answered with err and never run, because
// the pclk side may still end it with PSLVERR on its delayed view of the reset.
module ropc_reg_access (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_err
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    HOLD
  } state_t;

  state_t     state_q;
  logic [5:0] quiet_q;
  logic       quiet;
  logic       req_sync;
  logic   capture;
  logic   capture_clk;
  logic   answer_clk;
  logic   rdata_clk;

  // keeps sampling during core reset, so the first cycle after it sees the real level
  ropc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (req),
    .q   (req_sync)
  );

  // The pclk side sees rst_n through its own synchroniser, up to about three pclk
  // periods late. 64 cycles cover that twice at the specified clocks, so no request that
  // the pclk side can still fail on a reset is ever run.
  assign quiet = (quiet_q != 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_q <= '0;
    end else if (quiet) begin
      quiet_q <= quiet_q + 6'd1;
    end
  end

  assign capture = (state_q == IDLE) & req_sync & ~quiet;
  assign access  = (state_q == RUN);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      ack     <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_sync && quiet) begin
            state_q <= HOLD;
            ack     <= 1'b1;
          end else if (req_sync) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          state_q <= HOLD;
          ack     <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            state_q <= IDLE;
            ack     <= 1'b0;
          end
        end
      endcase
    end
  end

  // captured request
  ropc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture | rst),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      access_addr  <= '0;
      access_wdata <= '0;
      access_write <= 1'b0;
    end else begin
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
      access_write <= req_write;
    end
  end

  // answer held under ack
  // err resets to 1 and is only loaded by a run, so it is the answer given during the quiet time.
  ropc_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (access | rst),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (rst) begin
      ack_err <= 1'b1;
    end else begin
      ack_err <= access_err;
    end
  end

  // The read data has no reset. A core reset drops ack while the pclk side may still see it
  // up for a few pclk edges, and the data must not change under it then.
  ropc_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (access),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ack_rdata <= access_rdata;
  end

endmodule
