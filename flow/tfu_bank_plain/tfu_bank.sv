// Bank partition with the B2 loop in its plain form: set select, then four-way compare.
module tfu_bank #(
  parameter int REF_DEPTH = 8    // 8 to 32, set by the size rule
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // Request (west)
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
  output logic         breq_hold,

  // Fill (west)
  input  logic         bfill_valid,
  input  logic [5:0]   bfill_line,
  input  logic         bfill_beat,
  input  logic [255:0] bfill_data,

  // Miss (west)
  output logic         bmiss_valid,
  output logic [33:0]  bmiss_addr,
  output logic [5:0]   bmiss_line,
  input  logic         bmiss_pop,

  // Scan (west)
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  // Return (east)
  output logic [255:0] bret_data,
  output logic [1:0]   bret_mask,
  output logic         bret_pass,
  output logic [2:0]   bret_count,
  input  logic         bret_pop,

  // Events (east)
  output logic         bevt_hit,
  output logic         bevt_miss,
  output logic         bevt_merge
);

  // The breq_hold rule keeps at most REF_DEPTH - 1 entries between the west
  // edge and the head read, and a line's lock counts only those, so
  // REF_DEPTH - 1 is the largest lock count.
  localparam int LOCK_WIDTH = $clog2(REF_DEPTH);

  // Line state reset
  logic         state_rst_n;

  // B2 entry
  logic         entry_valid;
  logic         entry_lookup;
  logic         entry_merge;
  logic         entry_inval;
  logic         entry_inval_all;
  logic [27:0]  entry_tag;
  logic [3:0]   entry_set;
  logic [33:0]  entry_addr;
  logic [7:0]   entry_slot_en;
  logic [31:0]  entry_slot_texel;
  logic [1:0]   entry_mask;
  logic         entry_more;

  // Tags of the entry's set
  logic [3:0][27:0] set_tag;
  logic [63:0]  slot_match;

  // Lookup results
  logic         held;
  logic [63:0]  write_line;
  logic         fifo_write;
  logic         fifo_null;
  logic [5:0]   fifo_line;
  logic         fifo_filled;
  logic         miss_write;
  logic [63:0]  line_filled;
  logic         nearly_full;

  // Head read
  logic         issue_valid;
  logic         issue_null;
  logic [5:0]   issue_line;
  logic [7:0]   issue_slot_en;
  logic [31:0]  issue_slot_texel;
  logic [1:0]   issue_mask;
  logic         issue_more;

  // Read stages
  logic         stage3_valid;
  logic         stage4_valid;
  logic         release_valid;
  logic [5:0]   release_line;
  logic         fill_low;
  logic         fill_high;
  logic [63:0]  fill_select;
  logic         return_write;
  logic [255:0] return_data;
  logic [1:0]   return_mask;
  logic         return_pass;

  // LINE STATE RESET
  // The line state (valid, beats, locks, pseudo-LRU) takes rst_n one cycle
  // late from its own flop, so the port fans out only to the control
  // registers. Nothing reads the line state in the first cycle after a
  // reset, because the lookup, release and fill registers are then idle.
  always_ff @(posedge core_clk) begin
    state_rst_n <= rst_n;
  end

  // B1 INPUT REGISTER AND SKID
  // The plain loop compares in B2, so the skid's west-edge match and its
  // forwarding are left unconnected and synthesis removes them.
  tfu_bank_skid skid (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .breq_valid       (breq_valid),
    .breq_lookup      (breq_lookup),
    .breq_merge       (breq_merge),
    .breq_tag         (breq_tag),
    .breq_set         (breq_set),
    .breq_addr        (breq_addr),
    .breq_slot_en     (breq_slot_en),
    .breq_slot_texel  (breq_slot_texel),
    .breq_mask        (breq_mask),
    .breq_more        (breq_more),
    .breq_inval       (breq_inval),
    .breq_inval_all   (breq_inval_all),
    .breq_hold        (breq_hold),
    .port_match       (64'd0),
    .held             (held),
    .write_line       (write_line),
    .nearly_full      (nearly_full),
    .entry_valid      (entry_valid),
    .entry_lookup     (entry_lookup),
    .entry_merge      (entry_merge),
    .entry_inval      (entry_inval),
    .entry_inval_all  (entry_inval_all),
    .entry_tag        (entry_tag),
    .entry_set        (entry_set),
    .entry_set_select (),
    .entry_match      (),
    .entry_addr       (entry_addr),
    .entry_slot_en    (entry_slot_en),
    .entry_slot_texel (entry_slot_texel),
    .entry_mask       (entry_mask),
    .entry_more       (entry_more)
  );

  // TAGS
  tfu_bank_tag_store_plain tag_store (
    .core_clk   (core_clk),
    .read_set   (entry_set),
    .read_tag   (set_tag),
    .write_line (write_line),
    .write_tag  (entry_tag),
    .inval_slot (entry_tag[27:22]),
    .slot_match (slot_match)
  );

  // B2 LOOKUP
  tfu_bank_lookup_plain #(
    .LOCK_WIDTH (LOCK_WIDTH)
  ) lookup (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .state_rst_n      (state_rst_n),
    .entry_valid      (entry_valid),
    .entry_lookup     (entry_lookup),
    .entry_merge      (entry_merge),
    .entry_inval      (entry_inval),
    .entry_inval_all  (entry_inval_all),
    .entry_tag        (entry_tag),
    .entry_set        (entry_set),
    .set_tag          (set_tag),
    .slot_match       (slot_match),
    .held             (held),
    .write_line       (write_line),
    .fifo_write       (fifo_write),
    .fifo_null        (fifo_null),
    .fifo_line        (fifo_line),
    .fifo_filled      (fifo_filled),
    .miss_write       (miss_write),
    .release_valid    (release_valid),
    .release_line     (release_line),
    .fill_low         (fill_low),
    .fill_high        (fill_high),
    .fill_select      (fill_select),
    .line_filled      (line_filled),
    .bevt_hit         (bevt_hit),
    .bevt_miss        (bevt_miss),
    .bevt_merge       (bevt_merge)
  );

  // REFERENCE FIFO
  tfu_bank_ref_fifo #(
    .REF_DEPTH (REF_DEPTH)
  ) ref_fifo (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .write_valid      (fifo_write),
    .write_null       (fifo_null),
    .write_line       (fifo_line),
    .write_filled     (fifo_filled),
    .write_slot_en    (entry_slot_en),
    .write_slot_texel (entry_slot_texel),
    .write_mask       (entry_mask),
    .write_more       (entry_more),
    .arrival          (breq_valid && !breq_inval),
    .nearly_full      (nearly_full),
    .line_filled      (line_filled),
    .fill_busy        (bfill_valid),
    .return_count     (bret_count),
    .read_stage3      (stage3_valid),
    .read_stage4      (stage4_valid),
    .return_pop       (bret_pop),
    .issue_valid      (issue_valid),
    .issue_null       (issue_null),
    .issue_line       (issue_line),
    .issue_slot_en    (issue_slot_en),
    .issue_slot_texel (issue_slot_texel),
    .issue_mask       (issue_mask),
    .issue_more       (issue_more)
  );

  // MISS QUEUE
  tfu_bank_miss_queue #(
    .REF_DEPTH (REF_DEPTH)
  ) miss_queue (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .write_valid (miss_write),
    .write_addr  (entry_addr),
    .write_line  (fifo_line),
    .bmiss_pop   (bmiss_pop),
    .bmiss_valid (bmiss_valid),
    .bmiss_addr  (bmiss_addr),
    .bmiss_line  (bmiss_line)
  );

  // B3 AND B4 LINE READ
  tfu_bank_read read (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .issue_valid      (issue_valid),
    .issue_null       (issue_null),
    .issue_line       (issue_line),
    .issue_slot_en    (issue_slot_en),
    .issue_slot_texel (issue_slot_texel),
    .issue_mask       (issue_mask),
    .issue_more       (issue_more),
    .bfill_valid      (bfill_valid),
    .bfill_line       (bfill_line),
    .bfill_beat       (bfill_beat),
    .bfill_data       (bfill_data),
    .stage3_valid     (stage3_valid),
    .stage4_valid     (stage4_valid),
    .release_valid    (release_valid),
    .release_line     (release_line),
    .fill_low         (fill_low),
    .fill_high        (fill_high),
    .fill_select      (fill_select),
    .return_write     (return_write),
    .return_data      (return_data),
    .return_mask      (return_mask),
    .return_pass      (return_pass)
  );

  // RETURN QUEUE AND EAST REGISTER
  tfu_bank_return return_queue (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .write_valid (return_write),
    .write_data  (return_data),
    .write_mask  (return_mask),
    .write_pass  (return_pass),
    .bret_pop    (bret_pop),
    .bret_data   (bret_data),
    .bret_mask   (bret_mask),
    .bret_pass   (bret_pass),
    .bret_count  (bret_count)
  );

  // SCAN
  // The flow stitches the chains after placement.
  assign scan_out = 4'd0;

endmodule
