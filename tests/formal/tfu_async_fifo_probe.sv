// The FIFO with the pointers and follow windows that the proof watches.
module tfu_async_fifo_probe #(
  parameter bit WRITE_FOLLOWS = 1'b0
) (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_en,
  output logic       wr_full,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_en,
  output logic       rd_valid,
  output logic [1:0] wr_slot,
  output logic [1:0] rd_slot,
  output logic [2:0] wr_gray_at_rd,
  output logic [2:0] rd_gray_at_wr,
  output logic       wr_follow,
  output logic       rd_follow
);

  logic [1:0] rd_data;

  tfu_async_fifo #(
    .WIDTH         (2),
    .WRITE_FOLLOWS (WRITE_FOLLOWS)
  ) u_fifo (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_data  (2'd0),
    .wr_full  (wr_full),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_valid (rd_valid)
  );

  assign wr_slot       = u_fifo.wr_binary[1:0];
  assign rd_slot       = u_fifo.rd_binary[1:0];
  assign wr_gray_at_rd = u_fifo.wr_gray_at_rd;
  assign rd_gray_at_wr = u_fifo.rd_gray_at_wr;
  assign wr_follow     = u_fifo.wr_follow;
  assign rd_follow     = u_fifo.rd_follow;

endmodule
