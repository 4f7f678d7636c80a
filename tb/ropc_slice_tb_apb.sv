`timescale 1ns/1ps

// APB3 master on pclk
module ropc_slice_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int accesses = 0;
  int error_count = 0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // One transfer. With at_once the setup phase is driven at the current time,
  // so the caller must be between pclk edges; otherwise it starts after the next edge.
  // A fall of presetn abandons the transfer.
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input bit at_once, output logic [31:0] rdata, output logic err,
                          output bit abandoned);
    int waits;
    abandoned = 1'b0;
    rdata = '0;
    err = 1'b0;
    if (!at_once) @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= wdata;
    @(posedge pclk);
    if (!presetn) begin
      abandoned = 1'b1;
    end else begin
      penable <= 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          abandoned = 1'b1;
          break;
        end
        if (pready) begin
          rdata = prdata;
          err = pslverr;
          break;
        end
        waits++;
        if (waits > 100) begin
          error_count++;
          $display("ERROR APB: no PREADY within 100 pclk cycles at %h", addr);
          break;
        end
      end
    end
    psel    <= 1'b0;
    penable <= 1'b0;
    if (!abandoned) accesses++;
  endtask

  // Drives a read while presetn is low and checks that it is never taken
  task automatic probe_in_reset(input int edges);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= 1'b0;
    paddr   <= 12'h000;
    @(posedge pclk);
    penable <= 1'b1;
    repeat (edges) begin
      @(posedge pclk);
      if (pready) begin
        error_count++;
        $display("ERROR APB: PREADY while presetn is low");
      end
    end
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

endmodule
