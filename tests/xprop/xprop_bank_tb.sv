`timescale 1ns/1fs

module xprop_bank_tb;

  localparam real CORE_PERIOD = 0.937;
  // rst_n comes already synchronised from the top, so it is held for the
  // core reset's minimum of 4 core_clk cycles and checks start at release.
  localparam int RESET_CYCLES = 4;
  localparam int CHECKS = 6;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycles = 0;

  logic         breq_hold;
  logic         bmiss_valid;
  logic [33:0]  bmiss_addr;
  logic [5:0]   bmiss_line;
  logic [3:0]   scan_out;
  logic [255:0] bret_data;
  logic [1:0]   bret_mask;
  logic         bret_pass;
  logic [2:0]   bret_count;
  logic         bevt_hit;
  logic         bevt_miss;
  logic         bevt_merge;
  logic [CHECKS-1:0] done;

  // CLOCK AND RESET
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    if (cycles == RESET_CYCLES - 1) begin
      rst_n <= 1'b1;
    end
  end

  // DESIGN
  // Mode func, every input idle and known
  tfu_bank dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .breq_valid      (1'b0),
    .breq_lookup     (1'b0),
    .breq_merge      (1'b0),
    .breq_tag        (28'd0),
    .breq_set        (4'd0),
    .breq_addr       (34'd0),
    .breq_slot_en    (8'd0),
    .breq_slot_texel (32'd0),
    .breq_mask       (2'd0),
    .breq_more       (1'b0),
    .breq_inval      (1'b0),
    .breq_inval_all  (1'b0),
    .breq_hold       (breq_hold),
    .bfill_valid     (1'b0),
    .bfill_line      (6'd0),
    .bfill_beat      (1'b0),
    .bfill_data      (256'd0),
    .bmiss_valid     (bmiss_valid),
    .bmiss_addr      (bmiss_addr),
    .bmiss_line      (bmiss_line),
    .bmiss_pop       (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .bret_data       (bret_data),
    .bret_mask       (bret_mask),
    .bret_pass       (bret_pass),
    .bret_count      (bret_count),
    .bret_pop        (1'b0),
    .bevt_hit        (bevt_hit),
    .bevt_miss       (bevt_miss),
    .bevt_merge      (bevt_merge)
  );

  // CHECKS
  xprop_watch #(.NAME("tfu_bank breq_hold")) watch_breq_hold (
    .clock (core_clk), .enable (rst_n), .stop (1'b0), .value (breq_hold), .done (done[0])
  );

  xprop_watch #(.NAME("tfu_bank bmiss_valid")) watch_bmiss_valid (
    .clock (core_clk), .enable (rst_n), .stop (1'b0), .value (bmiss_valid), .done (done[1])
  );

  xprop_watch #(.NAME("tfu_bank bret_count"), .WIDTH(3)) watch_bret_count (
    .clock (core_clk), .enable (rst_n), .stop (1'b0), .value (bret_count), .done (done[2])
  );

  xprop_watch #(.NAME("tfu_bank bevt_hit")) watch_bevt_hit (
    .clock (core_clk), .enable (rst_n), .stop (1'b0), .value (bevt_hit), .done (done[3])
  );

  xprop_watch #(.NAME("tfu_bank bevt_miss")) watch_bevt_miss (
    .clock (core_clk), .enable (rst_n), .stop (1'b0), .value (bevt_miss), .done (done[4])
  );

  xprop_watch #(.NAME("tfu_bank bevt_merge")) watch_bevt_merge (
    .clock (core_clk), .enable (rst_n), .stop (1'b0), .value (bevt_merge), .done (done[5])
  );

  initial begin
    wait (&done);
    $finish;
  end

endmodule
