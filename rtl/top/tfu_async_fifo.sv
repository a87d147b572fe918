// Four-entry asynchronous FIFO with Gray-coded pointers and a reset handshake.
module tfu_async_fifo #(
  parameter int WIDTH = 32
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n, // AND of both resets synchronised to wr_clk
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,  // also high while the FIFO comes out of reset

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n, // AND of both resets synchronised to rd_clk
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid
);

  // RESET HANDSHAKE
  // Each reset reaches both sides. The read side drains from its reset on:
  // it gives no word and copies the write pointer, which drops every word in
  // the FIFO. The write side stops while it is in reset and while it sees
  // the drain, and clears its pointer while it sees the read side in reset.
  // The read side leaves the drain once it is out of reset, has seen the
  // write side in reset since its own reset began, sees the write side out
  // of reset and stopped, and sees the write pointer cleared. The write side
  // runs again once it sees the drain end. So the read pointer moves several
  // steps only in the drain, while the write side stops, and the write
  // pointer jumps only while the read side drains: neither side sees a
  // pointer jump that it uses. A clear that comes after the read side has
  // seen the pointer cleared finds it cleared, since the write side has
  // stopped. Both pointers are known after the first reset, from any start.
  // Every flag is used only after it has held at two edges, by which time a
  // pointer that changed with it or before it has arrived.

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary[2] = gray[2];
    gray_to_binary[1] = gray[2] ^ gray[1];
    gray_to_binary[0] = gray[2] ^ gray[1] ^ gray[0];
  endfunction

  function automatic logic [2:0] gray_increment(input logic [2:0] gray);
    logic [2:0] binary;
    binary = gray_to_binary(gray) + 3'd1;
    gray_increment = binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] mem [4];

  logic [2:0] wr_gray;
  logic [2:0] rd_gray;
  logic       wr_in_reset;
  logic       wr_stop;
  logic       rd_in_reset;
  logic       rd_drain;
  logic [2:0] wr_gray_at_rd;
  logic [2:0] rd_gray_at_wr;
  logic       wr_in_reset_at_rd;
  logic       wr_stop_at_rd;
  logic       rd_in_reset_at_wr;
  logic       rd_drain_at_wr;

  // CROSSINGS
  // The handshake flags of each side ride with its Gray pointer.
  tfu_sync #(.WIDTH(5)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   ({wr_in_reset, wr_stop, wr_gray}),
    .q   ({wr_in_reset_at_rd, wr_stop_at_rd, wr_gray_at_rd})
  );

  tfu_sync #(.WIDTH(5)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   ({rd_in_reset, rd_drain, rd_gray}),
    .q   ({rd_in_reset_at_wr, rd_drain_at_wr, rd_gray_at_wr})
  );

  // WRITE SIDE HANDSHAKE
  logic wr_drain_past;
  logic wr_other_reset_past;
  logic wr_drain_over;
  logic wr_other_reset_held;
  logic wr_run;

  always_ff @(posedge wr_clk) begin
    wr_drain_past       <= rd_drain_at_wr;
    wr_other_reset_past <= rd_in_reset_at_wr;
  end

  assign wr_drain_over       = !rd_drain_at_wr && !wr_drain_past;
  assign wr_other_reset_held = rd_in_reset_at_wr && wr_other_reset_past;
  assign wr_run              = wr_rst_n && !wr_stop && wr_drain_over && !wr_other_reset_held;

  always_ff @(posedge wr_clk) begin
    wr_in_reset <= !wr_rst_n;
    wr_stop     <= !wr_rst_n || !wr_drain_over;
  end

  // WRITE SIDE
  logic       wr_push;
  logic [2:0] wr_binary;

  assign wr_full = !wr_run || wr_gray == {~rd_gray_at_wr[2:1], rd_gray_at_wr[0]};
  assign wr_push = wr_en && !wr_full;
  assign wr_binary = gray_to_binary(wr_gray);

  // The read side is in reset or drains while the write side sees it in
  // reset, and no push comes then, since the drain is seen as well.
  always_ff @(posedge wr_clk) begin
    if (wr_other_reset_held) begin
      wr_gray <= 3'd0;
    end else if (wr_push) begin
      wr_gray <= gray_increment(wr_gray);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      mem[wr_binary[1:0]] <= wr_data;
    end
  end

  // READ SIDE HANDSHAKE
  logic rd_rst_n_past;
  logic rd_in_reset_past;
  logic rd_stop_past;
  logic rd_zero_past;
  logic rd_other_reset_held;
  logic rd_other_out_held;
  logic rd_other_stop_held;
  logic rd_zero_held;
  logic rd_reset_starts;
  logic rd_other_reset_seen;
  logic rd_drain_ends;

  always_ff @(posedge rd_clk) begin
    rd_rst_n_past    <= rd_rst_n;
    rd_in_reset_past <= wr_in_reset_at_rd;
    rd_stop_past     <= wr_stop_at_rd;
    rd_zero_past     <= wr_gray_at_rd == 3'd0;
  end

  assign rd_other_reset_held = wr_in_reset_at_rd && rd_in_reset_past;
  assign rd_other_out_held   = !wr_in_reset_at_rd && !rd_in_reset_past;
  assign rd_other_stop_held  = wr_stop_at_rd && rd_stop_past;
  assign rd_zero_held        = wr_gray_at_rd == 3'd0 && rd_zero_past;
  assign rd_reset_starts     = !rd_rst_n && rd_rst_n_past;
  assign rd_drain_ends       = rd_rst_n && rd_other_reset_seen && rd_other_out_held && rd_other_stop_held &&
                               rd_zero_held;

  always_ff @(posedge rd_clk) begin
    rd_in_reset         <= !rd_rst_n;
    rd_other_reset_seen <= rd_other_reset_held || (rd_other_reset_seen && !rd_reset_starts);
    rd_drain            <= !rd_rst_n || (rd_drain && !rd_drain_ends);
  end

  // READ SIDE
  logic       rd_pop;
  logic [2:0] rd_binary;

  assign rd_valid = rd_rst_n && !rd_drain && rd_gray != wr_gray_at_rd;
  assign rd_pop   = rd_en && rd_valid;
  assign rd_binary = gray_to_binary(rd_gray);
  assign rd_data  = mem[rd_binary[1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_drain) begin
      rd_gray <= wr_gray_at_rd;
    end else if (rd_pop) begin
      rd_gray <= gray_increment(rd_gray);
    end
  end

endmodule
