// Flush and clear sequencing, and the mode clear after core reset.
// A command drops ready on every port and keeps granting until the skid buffers, the
// table counts and the eviction and fill path are empty, so every quad accepted before it
// takes effect first. It then pulses the banks and waits for their busy flags. Flush then
// waits for the write-backs to reach L2; Clear also rewrites every tile mode as CLEAR.
// After core reset the ports stay not ready until the first mode clear has finished.
module ropc_ctl_seq (
  input  logic       clk,
  input  logic       rst,
  input  logic       flush_start,
  input  logic       clear_start,
  input  logic       table_empty,
  input  logic       ports_empty,
  input  logic       path_idle,
  input  logic       read_credits_back,
  input  logic       writeback_idle,
  input  logic       modes_busy,
  input  logic [3:0] bank_busy,
  output logic       stall,
  output logic       port_hold,
  output logic       ctl_flush,
  output logic       ctl_clear,
  output logic       modes_clear,
  output logic       flush_busy,
  output logic       clear_busy,
  output logic       idle,
  output logic       clear_taken
);

  typedef enum logic [2:0] {
    START,
    READY,
    DRAIN,
    BANKS,
    WRITEBACK
  } state_t;

  state_t     state_q;
  logic       flush_q;
  logic [1:0] wait_q;
  logic       waited;

  // busy flags of the banks and the mode store may rise up to two cycles after the pulse
  assign waited = (wait_q == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= START;
      flush_q     <= 1'b0;
      wait_q      <= '0;
      ctl_flush   <= 1'b0;
      ctl_clear   <= 1'b0;
      modes_clear <= 1'b0;
    end else begin
      ctl_flush   <= 1'b0;
      ctl_clear   <= 1'b0;
      modes_clear <= 1'b0;
      if (!waited) begin
        wait_q <= wait_q + 2'd1;
      end
      case (state_q)
        START: begin
          if (waited && !modes_busy) begin
            state_q <= READY;
          end
        end
        READY: begin
          if (flush_start || clear_start) begin
            state_q <= DRAIN;
            flush_q <= flush_start;
            wait_q  <= '0;
          end
        end
        DRAIN: begin
          if (waited && ports_empty && table_empty && path_idle) begin
            state_q     <= BANKS;
            wait_q      <= '0;
            ctl_flush   <= flush_q;
            ctl_clear   <= ~flush_q;
            modes_clear <= ~flush_q;
          end
        end
        BANKS: begin
          if (waited && bank_busy == 4'd0 && !modes_busy) begin
            state_q <= flush_q ? WRITEBACK : READY;
          end
        end
        default: begin
          if (path_idle && writeback_idle) begin
            state_q <= READY;
          end
        end
      endcase
    end
  end

  // A port can still accept in the first cycle of DRAIN, because ready comes from a flop.
  // The wait of three cycles covers that quad.
  assign stall       = (state_q != READY) & (state_q != DRAIN);
  assign port_hold   = (state_q != READY);
  assign clear_taken = (state_q == READY) & clear_start & ~flush_start;

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_busy <= 1'b0;
      clear_busy <= 1'b1;
      idle       <= 1'b0;
    end else begin
      flush_busy <= flush_q & (state_q != READY);
      clear_busy <= modes_busy | (~flush_q & (state_q != READY));
      idle       <= (state_q == READY) & ~modes_busy & ports_empty & table_empty & path_idle & read_credits_back
                  & writeback_idle;
    end
  end

endmodule
