// APB3 slave on pclk and the pclk side of the four-phase handshake to the core.
// An access raises req with address, data and direction held, and completes when the
// synchronised ack arrives. While the core reads as in reset, a pending access ends with
// PSLVERR and new ones end at once with PSLVERR. A new access starts only after the
// previous ack has fallen, which also covers an ack still up after an APB reset.
module ropc_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state_q;
  logic   apb_rst_n;
  logic   apb_rst;
  logic   core_up;
  logic   ack_sync;
  logic   start;
  logic   data_clk;

  // resets
  ropc_reset_sync u_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst_n_sync  (apb_rst_n)
  );

  assign apb_rst = ~apb_rst_n;

  // These two follow the core through an APB reset, so that the first access after
  // presetn release sees the real ack level and the real core reset state.
  ropc_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   ({core_rst_n, ack}),
    .q   ({core_up, ack_sync})
  );

  // access sequence
  assign start = (state_q == IDLE) & psel & core_up & ~ack_sync;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      state_q <= IDLE;
      req     <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready <= 1'b0;
      case (state_q)
        IDLE: begin
          if (psel && !core_up) begin
            state_q <= RESPOND;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
          end else if (start) begin
            state_q <= WAIT_ACK;
            req     <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            state_q <= RESPOND;
            req     <= 1'b0;
            pready  <= 1'b1;
            pslverr <= ack_err;
            prdata  <= ack_rdata;
          end else if (!core_up) begin
            state_q <= RESPOND;
            req     <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // held request fields
  ropc_clock_gate u_data_gate (
    .clk     (pclk),
    .enable  (start | apb_rst),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (apb_rst) begin
      req_addr  <= '0;
      req_wdata <= '0;
      req_write <= 1'b0;
    end else begin
      req_addr  <= paddr;
      req_wdata <= pwdata;
      req_write <= pwrite;
    end
  end

endmodule
