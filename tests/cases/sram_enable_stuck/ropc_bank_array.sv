// Bad copy of the bank data array: the low SRAM of half 1 is enabled in every cycle
module ropc_bank_array (
  input  logic         clk,
  input  logic         step,

  // T read
  input  logic         t_read,
  input  logic         t_half,
  input  logic [7:0]   t_row,

  // W write
  input  logic         w_valid,
  input  logic         w_fixed,
  input  logic [4:0]   w_line,
  input  logic [1:0]   w_quad,
  input  logic [1:0]   w_plane,
  input  logic [127:0] w_data,
  output logic         w_location,

  // sequencer access
  input  logic         sequencer_access,
  input  logic         sequencer_write,
  input  logic         sequencer_half,
  input  logic [7:0]   sequencer_row,
  input  logic [127:0] fill_data,

  output logic [127:0] read_data
);

  logic         flexible_half;
  logic         fixed_half;
  logic         w_half;
  logic         w_write;
  logic [127:0] write_data;
  logic         read_half;
  logic [1:0][127:0] half_data;

  // A reduced write takes the half opposite to the one T would read, whether T reads or not.
  assign flexible_half = !t_half;
  assign fixed_half = w_plane[0] ^ w_quad[0];
  assign w_half = w_fixed ? fixed_half : flexible_half;
  assign w_location = flexible_half ^ w_quad[0];
  assign w_write = w_valid && step;
  assign write_data = sequencer_access ? fill_data : w_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       t_address;
    logic       t_read_half;
    logic       w_write_half;
    logic       sequencer_half_access;
    logic [7:0] w_row;
    logic       ce;
    logic       we;
    logic [7:0] addr;

    // the W row of this half, valid when W writes here
    assign w_row = w_fixed ? {w_line, w_plane[1], w_quad[1], w_plane[0]} : {w_line, 1'b0, w_quad[1], 1'(h) ^ w_quad[0]};

    // The address follows T whenever W and the sequencer leave this half to it. This select
    // does not wait for the issue decision, which only gates the enable.
    assign t_address = (t_half == 1'(h)) && !(w_valid && w_fixed && (fixed_half == 1'(h))) && !sequencer_access;
    assign t_read_half = t_read && (t_half == 1'(h));
    assign w_write_half = w_write && (w_half == 1'(h));
    assign sequencer_half_access = sequencer_access && (sequencer_half == 1'(h));
    assign ce = t_read_half || w_write_half || sequencer_half_access;
    assign we = w_write_half || (sequencer_half_access && sequencer_write);
    assign addr = t_address ? t_row : (sequencer_access ? sequencer_row : w_row);

    ropc_sram_256x64 u_low (
      .clk   (clk),
      .ce    (ce | (h == 1)),
      .we    (we),
      .addr  (addr),
      .wdata (write_data[63:0]),
      .rdata (half_data[h][63:0])
    );

    ropc_sram_256x64 u_high (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (write_data[127:64]),
      .rdata (half_data[h][127:64])
    );
  end

  // read data of the half read last
  always_ff @(posedge clk) begin
    if (t_read) begin
      read_half <= t_half;
    end else if (sequencer_access && !sequencer_write) begin
      read_half <= sequencer_half;
    end
  end

  assign read_data = read_half ? half_data[1] : half_data[0];

endmodule
