// The FIFO with the pointers and handshake states that the proof watches.
module tfu_async_fifo_probe (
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
  output logic       wr_running,
  output logic       rd_running
);

  logic [1:0] rd_data;

  tfu_async_fifo #(
    .WIDTH (2)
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

  function automatic logic [1:0] slot_of(input logic [2:0] gray);
    slot_of[1] = gray[2] ^ gray[1];
    slot_of[0] = gray[2] ^ gray[1] ^ gray[0];
  endfunction

  assign wr_slot       = slot_of(u_fifo.wr_gray);
  assign rd_slot       = slot_of(u_fifo.rd_gray);
  assign wr_gray_at_rd = u_fifo.wr_gray_at_rd;
  assign rd_gray_at_wr = u_fifo.rd_gray_at_wr;
  // A side runs while it uses the other side's pointer.
  assign wr_running    = u_fifo.wr_run;
  assign rd_running    = rd_rst_n && !u_fifo.rd_drain;

endmodule
