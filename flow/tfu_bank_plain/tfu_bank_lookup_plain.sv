// Lookup and allocate (B2) in the plain form: set select, then four-way compare and one victim.
module tfu_bank_lookup_plain #(
  parameter int LOCK_WIDTH = 5
) (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              state_rst_n,   // rst_n one cycle late

  // Lookup register (B2)
  input  logic              entry_valid,
  input  logic              entry_lookup,
  input  logic              entry_merge,
  input  logic              entry_inval,
  input  logic              entry_inval_all,
  input  logic [27:0]       entry_tag,
  input  logic [3:0]        entry_set,

  // Tags of the entry's set
  input  logic [3:0][27:0]  set_tag,
  input  logic [63:0]       slot_match,

  // Decision
  output logic              held,
  output logic [63:0]       write_line,

  // Reference FIFO write
  output logic              fifo_write,
  output logic              fifo_null,
  output logic [5:0]        fifo_line,
  output logic              fifo_filled,
  output logic              miss_write,

  // Line release from the head read (B3)
  input  logic              release_valid,
  input  logic [5:0]        release_line,

  // Fill beats written to the SRAMs
  input  logic              fill_low,
  input  logic              fill_high,
  input  logic [63:0]       fill_select,
  output logic [63:0]       line_filled,

  // Events
  output logic              bevt_hit,
  output logic              bevt_miss,
  output logic              bevt_merge
);

  // LINE STATE
  // Lock counts and pLRU bits are packed, so synthesis keeps them as named
  // flops. Read by entry_set as unpacked arrays, they became a memory with a
  // copy of the set register folded into its read port.
  logic [63:0]                 line_valid;
  logic [63:0]                 beat_low;      // beat 0 written since allocation
  logic [63:0]                 beat_high;     // beat 1 written since allocation
  logic [63:0][LOCK_WIDTH-1:0] lock;
  logic [15:0][2:0]            plru;
  logic [5:0]                  previous_line; // line of the last lookup or merge

  logic        is_lookup;
  logic        is_merge;
  logic        is_null;
  logic        is_inval;
  logic [3:0]  set_valid;
  logic [3:0]  set_unlocked;
  logic [2:0]  set_plru;
  logic [3:0]  set_hit;
  logic [3:0]  victim_way;
  logic        set_locked;
  logic        hit;
  logic        allocate;
  logic        access;
  logic [1:0]  way_index;
  logic [5:0]  line_index;
  logic [2:0]  plru_touched;
  logic [63:0] lock_increment;
  logic [63:0] lock_decrement;
  logic [63:0] inval_line;
  logic [63:0] fill_low_line;
  logic [63:0] fill_high_line;

  // ENTRY KIND
  always_comb begin
    is_inval  = entry_valid && entry_inval;
    is_lookup = entry_valid && !entry_inval && entry_lookup && !entry_merge;
    is_merge  = entry_valid && !entry_inval && entry_lookup && entry_merge;
    is_null   = entry_valid && !entry_inval && !entry_lookup;
  end

  // SET SELECT AND COMPARE
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      set_valid[way]    = line_valid[{entry_set, 2'(way)}];
      set_unlocked[way] = (lock[{entry_set, 2'(way)}] == '0);
      set_hit[way]      = set_valid[way] && (set_tag[way] == entry_tag);
    end
    set_plru = plru[entry_set];
  end

  // VICTIM OF THE SET
  tfu_bank_victim victim (
    .valid    (set_valid),
    .unlocked (set_unlocked),
    .plru     (set_plru),
    .way      (victim_way),
    .none     (set_locked)
  );

  // HIT AND ALLOCATE
  always_comb begin
    logic [3:0] way;

    hit      = (set_hit != 4'd0);
    held     = is_lookup && !hit && set_locked;
    allocate = is_lookup && !hit && !set_locked;
    access   = is_lookup && !held;

    way = hit ? set_hit : victim_way;
    case (way)
      4'b0010: way_index = 2'd1;
      4'b0100: way_index = 2'd2;
      4'b1000: way_index = 2'd3;
      default: way_index = 2'd0;
    endcase

    line_index = {entry_set, way_index};
    write_line = (64'd1 << line_index) & {64{allocate}};
  end

  // REFERENCE FIFO WRITE
  always_comb begin
    fifo_write = (is_lookup && !held) || is_merge || is_null;
    fifo_null  = is_null;
    miss_write = allocate;

    if (is_merge) begin
      fifo_line   = previous_line;
      fifo_filled = line_filled[previous_line];
    end else begin
      fifo_line   = line_index;
      fifo_filled = hit && line_filled[line_index];
    end
  end

  always_ff @(posedge core_clk) begin
    if ((is_lookup && !held) || is_merge) begin
      previous_line <= fifo_line;
    end
  end

  // LINE UPDATES
  always_comb begin
    lock_increment = ((64'd1 << line_index) & {64{access}}) | ((64'd1 << previous_line) & {64{is_merge}});
    lock_decrement = (64'd1 << release_line) & {64{release_valid}};
    fill_low_line  = fill_select & {64{fill_low}};
    fill_high_line = fill_select & {64{fill_high}};

    for (int line = 0; line < 64; line++) begin
      inval_line[line] = is_inval && (entry_inval_all || slot_match[line]);
    end
  end

  // VALID
  always_ff @(posedge core_clk) begin
    if (!state_rst_n) begin
      line_valid <= 64'd0;
    end else begin
      line_valid <= (line_valid | write_line) & ~inval_line;
    end
  end

  // FILLED
  always_ff @(posedge core_clk) begin
    if (!state_rst_n) begin
      beat_low  <= 64'd0;
      beat_high <= 64'd0;
    end else begin
      beat_low  <= (beat_low | fill_low_line) & ~write_line & ~inval_line;
      beat_high <= (beat_high | fill_high_line) & ~write_line & ~inval_line;
    end
  end

  assign line_filled = (beat_low | fill_low_line) & (beat_high | fill_high_line);

  // LOCK COUNTS
  for (genvar line = 0; line < 64; line++) begin : g_lock
    always_ff @(posedge core_clk) begin
      if (!state_rst_n) begin
        lock[line] <= '0;
      end else if (lock_increment[line] && !lock_decrement[line]) begin
        lock[line] <= lock[line] + 1'b1;
      end else if (lock_decrement[line] && !lock_increment[line]) begin
        lock[line] <= lock[line] - 1'b1;
      end
    end
  end

  // PSEUDO-LRU
  // The tree bits of the set point away from the way just used.
  always_comb begin
    plru_touched = set_plru;
    if (way_index < 2'd2) begin
      plru_touched[0] = 1'b1;
      plru_touched[1] = (way_index == 2'd0);
    end else begin
      plru_touched[0] = 1'b0;
      plru_touched[2] = (way_index == 2'd2);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!state_rst_n) begin
      for (int set = 0; set < 16; set++) begin
        plru[set] <= 3'd0;
      end
    end else if (access) begin
      plru[entry_set] <= plru_touched;
    end
  end

  // EVENTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bevt_hit   <= 1'b0;
      bevt_miss  <= 1'b0;
      bevt_merge <= 1'b0;
    end else begin
      bevt_hit   <= is_lookup && hit;
      bevt_miss  <= allocate;
      bevt_merge <= is_merge;
    end
  end

endmodule
