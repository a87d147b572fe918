// Tag flops of the 64 lines, read one set at a time in B2 (plain loop).
module tfu_bank_tag_store_plain (
  input  logic              core_clk,

  // Set read (B2)
  input  logic [3:0]        read_set,
  output logic [3:0][27:0]  read_tag,

  // Allocation from the lookup (B2)
  input  logic [63:0]       write_line,
  input  logic [27:0]       write_tag,

  // Invalidate by descriptor slot (B2)
  input  logic [5:0]        inval_slot,
  output logic [63:0]       slot_match
);

  // Packed, so synthesis keeps the tags as named flops and does not fold a
  // copy of the set register into a memory read port.
  logic [63:0][27:0] tag;

  // TAG WRITE
  for (genvar line = 0; line < 64; line++) begin : g_tag
    always_ff @(posedge core_clk) begin
      if (write_line[line]) begin
        tag[line] <= write_tag;
      end
    end
  end

  // SET READ
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      read_tag[way] = tag[{read_set, 2'(way)}];
    end
  end

  // SLOT COMPARE
  always_comb begin
    for (int line = 0; line < 64; line++) begin
      slot_match[line] = (tag[line][27:22] == inval_slot);
    end
  end

endmodule
