// Fill register beside one bank pair.
module tfu_fill_pair (
  input  logic         core_clk,
  input  logic         rst_n,

  // FILL BUS FROM THE PORT REGISTERS
  input  logic [1:0]   fill_valid,
  input  logic [5:0]   fill_line,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,

  // BANK PAIR
  output logic [1:0]   bfill_valid,
  output logic [5:0]   bfill_line,
  output logic         bfill_beat,
  output logic [255:0] bfill_data
);

  // PAIR REGISTERS
  // A beat held here when the core reset acts is dropped with its valid,
  // as at the port registers.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bfill_valid <= 2'd0;
    end else begin
      bfill_valid <= fill_valid;
    end
  end

  // The bus loads only for a beat to one of the pair's banks. Synthesis
  // merges registers with equal inputs, and the enable keeps the two pairs
  // apart; a pair's bus also holds still for the other pair's beats.
  always_ff @(posedge core_clk) begin
    if (fill_valid != 2'd0) begin
      bfill_line <= fill_line;
      bfill_beat <= fill_beat;
      bfill_data <= fill_data;
    end
  end

endmodule
