// Reset synchroniser whose first stage may resolve one sample late.
module tfu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic rst_stage1;
  logic rst_stage2;
  logic late;
  wire  settle_old = $anyseq;
  wire  keep_old = (rst_in_n ^ rst_stage1) & settle_old & !late;

  always @(posedge clk) begin
    rst_stage1 <= keep_old ? rst_stage1 : rst_in_n;
    rst_stage2 <= rst_stage1;
    late <= keep_old;
  end

  assign rst_n = rst_stage2;

endmodule
