// Two-flop synchroniser whose first stage may resolve one sample late.
module tfu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A bit that changed since the last edge may be caught at its old value
  // once (a metastable first stage settling back), never twice running.
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] late;
  wire [WIDTH-1:0] settle_old = $anyseq;

  logic [WIDTH-1:0] keep_old;

  assign keep_old = (d ^ sync_stage1) & settle_old & ~late;

  always_ff @(posedge clk) begin
    sync_stage1 <= (d & ~keep_old) | (sync_stage1 & keep_old);
    sync_stage2 <= sync_stage1;
    late <= keep_old;
  end

  assign q = sync_stage2;

endmodule
