// Miter of the bank lookup against its mutant copy, both fed by the real bank.
module tfu_bank_lookup_equiv (
  input  logic         core_clk,
  input  logic         rst_n,

  // REQUEST
  input  logic         breq_valid,
  input  logic         breq_lookup,
  input  logic         breq_merge,
  input  logic [27:0]  breq_tag,
  input  logic [3:0]   breq_set,
  input  logic [33:0]  breq_addr,
  input  logic [7:0]   breq_slot_en,
  input  logic [31:0]  breq_slot_texel,
  input  logic [1:0]   breq_mask,
  input  logic         breq_more,
  input  logic         breq_inval,
  input  logic         breq_inval_all,

  // FILL AND MISS
  input  logic         bfill_valid,
  input  logic [5:0]   bfill_line,
  input  logic         bfill_beat,
  input  logic [255:0] bfill_data,
  input  logic         bmiss_pop,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,

  // RETURN
  input  logic         bret_pop
);

  localparam int REF_DEPTH = 8;

  // ORIGINAL BANK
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

  tfu_bank #(
    .REF_DEPTH (REF_DEPTH)
  ) u_bank (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .breq_valid      (breq_valid),
    .breq_lookup     (breq_lookup),
    .breq_merge      (breq_merge),
    .breq_tag        (breq_tag),
    .breq_set        (breq_set),
    .breq_addr       (breq_addr),
    .breq_slot_en    (breq_slot_en),
    .breq_slot_texel (breq_slot_texel),
    .breq_mask       (breq_mask),
    .breq_more       (breq_more),
    .breq_inval      (breq_inval),
    .breq_inval_all  (breq_inval_all),
    .breq_hold       (breq_hold),
    .bfill_valid     (bfill_valid),
    .bfill_line      (bfill_line),
    .bfill_beat      (bfill_beat),
    .bfill_data      (bfill_data),
    .bmiss_valid     (bmiss_valid),
    .bmiss_addr      (bmiss_addr),
    .bmiss_line      (bmiss_line),
    .bmiss_pop       (bmiss_pop),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bret_data       (bret_data),
    .bret_mask       (bret_mask),
    .bret_pass       (bret_pass),
    .bret_count      (bret_count),
    .bret_pop        (bret_pop),
    .bevt_hit        (bevt_hit),
    .bevt_miss       (bevt_miss),
    .bevt_merge      (bevt_merge)
  );

  // MUTANT LOOKUP
  // It sees exactly the inputs of the bank's own lookup. While the outputs of
  // the two agree, a bank built with the mutant sees the same inputs as well.
  logic        mutant_held;
  logic [63:0] mutant_write_line;
  logic        mutant_fifo_write;
  logic        mutant_fifo_null;
  logic [5:0]  mutant_fifo_line;
  logic        mutant_fifo_filled;
  logic        mutant_miss_write;
  logic [63:0] mutant_line_filled;
  logic        mutant_bevt_hit;
  logic        mutant_bevt_miss;
  logic        mutant_bevt_merge;

  tfu_bank_lookup_mutant #(
    .LOCK_WIDTH ($clog2(REF_DEPTH))
  ) mutant (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .state_rst_n      (u_bank.state_rst_n),
    .entry_valid      (u_bank.entry_valid),
    .entry_lookup     (u_bank.entry_lookup),
    .entry_merge      (u_bank.entry_merge),
    .entry_inval      (u_bank.entry_inval),
    .entry_inval_all  (u_bank.entry_inval_all),
    .entry_set        (u_bank.entry_set),
    .entry_set_select (u_bank.entry_set_select),
    .entry_match      (u_bank.entry_match),
    .slot_match       (u_bank.slot_match),
    .held             (mutant_held),
    .write_line       (mutant_write_line),
    .fifo_write       (mutant_fifo_write),
    .fifo_null        (mutant_fifo_null),
    .fifo_line        (mutant_fifo_line),
    .fifo_filled      (mutant_fifo_filled),
    .miss_write       (mutant_miss_write),
    .release_valid    (u_bank.release_valid),
    .release_line     (u_bank.release_line),
    .fill_low         (u_bank.fill_low),
    .fill_high        (u_bank.fill_high),
    .fill_select      (u_bank.fill_select),
    .line_filled      (mutant_line_filled),
    .bevt_hit         (mutant_bevt_hit),
    .bevt_miss        (mutant_bevt_miss),
    .bevt_merge       (mutant_bevt_merge)
  );

  // PORT RULES
  // previous_lookup follows the coalescing rule: a merge is sent only when
  // the bank's previous entry was a lookup, and a null entry, an invalidate
  // and a reset make the previous entry null.
  logic first_cycle = 1'b1;
  logic hold_past = 1'b0;
  logic previous_lookup = 1'b0;

  always_ff @(posedge core_clk) begin
    first_cycle <= 1'b0;
    hold_past <= breq_hold;
    if (!rst_n) begin
      previous_lookup <= 1'b0;
    end else if (breq_valid) begin
      previous_lookup <= breq_lookup && !breq_inval;
    end
  end

  always_comb begin
    if (first_cycle) begin
      starts_in_reset: assume (!rst_n);
    end
    if (hold_past) begin
      no_entry_after_hold: assume (!breq_valid);
    end
    if (breq_valid && breq_merge) begin
      merge_after_lookup: assume (breq_lookup && !breq_inval && previous_lookup);
    end
  end

  // SAME POWER-UP STATE
  // Both lookups start from the same register values, whatever they are.
  always_comb begin
    if (first_cycle) begin
      same_start: assume (mutant.line_valid == u_bank.lookup.line_valid
                          && mutant.beat_low == u_bank.lookup.beat_low
                          && mutant.beat_high == u_bank.lookup.beat_high
                          && mutant.lock == u_bank.lookup.lock
                          && mutant.plru == u_bank.lookup.plru
                          && mutant.previous_line == u_bank.lookup.previous_line
                          && mutant.bevt_hit == u_bank.lookup.bevt_hit
                          && mutant.bevt_miss == u_bank.lookup.bevt_miss
                          && mutant.bevt_merge == u_bank.lookup.bevt_merge);
    end
  end

  // OUTPUTS
  always_comb begin
    same_held:        assert (mutant_held == u_bank.held);
    same_write_line:  assert (mutant_write_line == u_bank.write_line);
    same_fifo_write:  assert (mutant_fifo_write == u_bank.fifo_write);
    same_fifo_null:   assert (mutant_fifo_null == u_bank.fifo_null);
    same_fifo_line:   assert (mutant_fifo_line == u_bank.fifo_line);
    same_fifo_filled: assert (mutant_fifo_filled == u_bank.fifo_filled);
    same_miss_write:  assert (mutant_miss_write == u_bank.miss_write);
    same_line_filled: assert (mutant_line_filled == u_bank.line_filled);
    same_bevt_hit:    assert (mutant_bevt_hit == u_bank.bevt_hit);
    same_bevt_miss:   assert (mutant_bevt_miss == u_bank.bevt_miss);
    same_bevt_merge:  assert (mutant_bevt_merge == u_bank.bevt_merge);
  end

`ifdef REACH
  // REACH
  // Once the first reset has cleared B2, the previous lines part only when a
  // held lookup updates the mutant's. This assertion must fail, to show that
  // the port rules leave that case open.
  logic [1:0] cycle = 2'd0;
  logic       lines_equal_past = 1'b0;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    lines_equal_past <= (mutant.previous_line == u_bank.lookup.previous_line);
  end

  always_comb begin
    if (cycle >= 2'd2 && lines_equal_past) begin
      previous_lines_stay_equal: assert (mutant.previous_line == u_bank.lookup.previous_line);
    end
  end
`endif

endmodule
