// Miter of the front end against its mutant copy, with shared SRAM read data.
module tfu_front_equiv (
  input  logic               core_clk,
  input  logic               rst_n,

  // WEST REQUESTS
  input  logic               req_valid,
  input  logic [5:0]         req_slot,
  input  logic [8:0]         req_x,
  input  logic [8:0]         req_y,
  input  logic [23:0]        req_u0,
  input  logic [23:0]        req_v0,
  input  logic [23:0]        req_u1,
  input  logic [23:0]        req_v1,
  input  logic [1:0]         req_mask,
  input  logic [7:0]         req_lod,

  // BANK HOLDS
  input  logic [3:0]         breq_hold,

  // CONFIGURATION
  input  logic               cfg_coalesce,
  input  logic               cfg_pending,
  input  logic               cfg_desc_we,
  input  logic [5:0]         cfg_desc_slot,
  input  logic [255:0]       cfg_desc_data,
  input  logic               cfg_rate_we,
  input  logic [7:0]         cfg_rate_addr,
  input  logic [31:0]        cfg_rate_data,
  input  logic               cfg_inval,
  input  logic               cfg_inval_all,
  input  logic [5:0]         cfg_inval_slot,

  // EAST STATUS
  input  logic               east_stall_q,
  input  logic               east_taken,
  input  logic               east_taken_split,
  input  logic               east_late,
  input  logic               east_behind
);

  // ORIGINAL
  logic               original_req_ready;
  logic               original_breq_valid;
  logic [3:0]         original_breq_lookup;
  logic [3:0]         original_breq_merge;
  logic [3:0][27:0]   original_breq_tag;
  logic [3:0][3:0]    original_breq_set;
  logic [3:0][33:0]   original_breq_addr;
  logic [3:0][7:0]    original_breq_slot_en;
  logic [3:0][31:0]   original_breq_slot_texel;
  logic [1:0]         original_breq_mask;
  logic               original_breq_more;
  logic               original_breq_inval;
  logic               original_breq_inval_all;
  logic               original_fe_accept;
  logic               original_fe_split;
  logic               original_fe_empty;

  tfu_front u_original (
    .*,
    .req_ready       (original_req_ready),
    .breq_valid      (original_breq_valid),
    .breq_lookup     (original_breq_lookup),
    .breq_merge      (original_breq_merge),
    .breq_tag        (original_breq_tag),
    .breq_set        (original_breq_set),
    .breq_addr       (original_breq_addr),
    .breq_slot_en    (original_breq_slot_en),
    .breq_slot_texel (original_breq_slot_texel),
    .breq_mask       (original_breq_mask),
    .breq_more       (original_breq_more),
    .breq_inval      (original_breq_inval),
    .breq_inval_all  (original_breq_inval_all),
    .fe_accept       (original_fe_accept),
    .fe_split        (original_fe_split),
    .fe_empty        (original_fe_empty)
  );

  // MUTANT
  logic               mutant_req_ready;
  logic               mutant_breq_valid;
  logic [3:0]         mutant_breq_lookup;
  logic [3:0]         mutant_breq_merge;
  logic [3:0][27:0]   mutant_breq_tag;
  logic [3:0][3:0]    mutant_breq_set;
  logic [3:0][33:0]   mutant_breq_addr;
  logic [3:0][7:0]    mutant_breq_slot_en;
  logic [3:0][31:0]   mutant_breq_slot_texel;
  logic [1:0]         mutant_breq_mask;
  logic               mutant_breq_more;
  logic               mutant_breq_inval;
  logic               mutant_breq_inval_all;
  logic               mutant_fe_accept;
  logic               mutant_fe_split;
  logic               mutant_fe_empty;

  tfu_front_mutant u_mutant (
    .*,
    .req_ready       (mutant_req_ready),
    .breq_valid      (mutant_breq_valid),
    .breq_lookup     (mutant_breq_lookup),
    .breq_merge      (mutant_breq_merge),
    .breq_tag        (mutant_breq_tag),
    .breq_set        (mutant_breq_set),
    .breq_addr       (mutant_breq_addr),
    .breq_slot_en    (mutant_breq_slot_en),
    .breq_slot_texel (mutant_breq_slot_texel),
    .breq_mask       (mutant_breq_mask),
    .breq_more       (mutant_breq_more),
    .breq_inval      (mutant_breq_inval),
    .breq_inval_all  (mutant_breq_inval_all),
    .fe_accept       (mutant_fe_accept),
    .fe_split        (mutant_fe_split),
    .fe_empty        (mutant_fe_empty)
  );

  // INPUT RULES
  // Every register of either copy starts free, and a reset comes in the first
  // cycle. A configuration action writes an SRAM or sends an invalidate only
  // once S0 to S4 and the output registers are empty. Nothing else is
  // assumed of the inputs.
  logic first_cycle = 1'b1;
  logic front_empty;

  always_ff @(posedge core_clk) begin
    first_cycle <= 1'b0;
  end

  assign front_empty = !u_original.s0_valid
                     && !u_original.s1_valid
                     && !u_original.s2_valid
                     && !u_original.s3_valid
                     && !u_original.s4_valid
                     && !u_original.out_pending;

  always_comb begin
    if (first_cycle) begin
      starts_in_reset: assume (!rst_n);
    end
    if (cfg_rate_we || cfg_desc_we || cfg_inval) begin
      action_when_empty: assume (front_empty);
    end
  end

  // SRAM PINS
  // Writes come from the configuration inputs, so they are compared from the
  // first cycle. Reads are compared from the second.
  logic original_rate_read;
  logic original_rate_write;
  logic mutant_rate_read;
  logic mutant_rate_write;
  logic original_desc_read;
  logic original_desc_write;
  logic mutant_desc_read;
  logic mutant_desc_write;

  assign original_rate_read  = u_original.u_rate_cache.ce && !u_original.u_rate_cache.we;
  assign original_rate_write = u_original.u_rate_cache.ce && u_original.u_rate_cache.we;
  assign mutant_rate_read    = u_mutant.u_rate_cache.ce && !u_mutant.u_rate_cache.we;
  assign mutant_rate_write   = u_mutant.u_rate_cache.ce && u_mutant.u_rate_cache.we;
  assign original_desc_read  = u_original.u_desc_cache.ce && !u_original.u_desc_cache.we;
  assign original_desc_write = u_original.u_desc_cache.ce && u_original.u_desc_cache.we;
  assign mutant_desc_read    = u_mutant.u_desc_cache.ce && !u_mutant.u_desc_cache.we;
  assign mutant_desc_write   = u_mutant.u_desc_cache.ce && u_mutant.u_desc_cache.we;

  always_comb begin
    same_rate_write: assert (mutant_rate_write == original_rate_write);
    same_desc_write: assert (mutant_desc_write == original_desc_write);
    if (original_rate_write) begin
      same_rate_write_pins: assert (u_mutant.u_rate_cache.addr == u_original.u_rate_cache.addr
                                    && u_mutant.u_rate_cache.wdata == u_original.u_rate_cache.wdata);
    end
    if (original_desc_write) begin
      same_desc_write_pins: assert (u_mutant.u_desc_cache.addr == u_original.u_desc_cache.addr
                                    && u_mutant.u_desc_cache.wdata == u_original.u_desc_cache.wdata);
    end
    if (!first_cycle) begin
      same_rate_read: assert (mutant_rate_read == original_rate_read);
      same_desc_read: assert (mutant_desc_read == original_desc_read);
    end
    if (!first_cycle && original_rate_read) begin
      same_rate_read_address: assert (u_mutant.u_rate_cache.addr == u_original.u_rate_cache.addr);
    end
    if (!first_cycle && original_desc_read) begin
      same_desc_read_address: assert (u_mutant.u_desc_cache.addr == u_original.u_desc_cache.addr);
    end
  end

  // SRAM READ DATA
  // The macros are black boxes. The SRAMs of both copies start with the same
  // contents and take the same writes, so their read data is the same once
  // both have read the same address after the first cycle. The pin
  // assertions above check the writes and the addresses.
  logic rate_read_seen = 1'b0;
  logic desc_read_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!first_cycle && original_rate_read) begin
      rate_read_seen <= 1'b1;
    end
    if (!first_cycle && original_desc_read) begin
      desc_read_seen <= 1'b1;
    end
  end

  always_comb begin
    if (rate_read_seen) begin
      same_rate_word: assume (u_mutant.rate_word == u_original.rate_word);
    end
    if (desc_read_seen) begin
      same_desc: assume (u_mutant.desc == u_original.desc);
    end
  end

  // OUTPUTS
  // A bank reads the entry fields only while breq_valid is high, and of an
  // invalidate only the slot in breq_tag[27:22] and breq_inval_all.
  logic original_entry;
  logic original_inval;

  assign original_entry = !first_cycle && original_breq_valid && !original_breq_inval;
  assign original_inval = !first_cycle && original_breq_valid && original_breq_inval;

  always_comb begin
    if (!first_cycle) begin
      same_req_ready:   assert (mutant_req_ready == original_req_ready);
      same_breq_valid:  assert (mutant_breq_valid == original_breq_valid);
      same_breq_lookup: assert (mutant_breq_lookup == original_breq_lookup);
      same_breq_merge:  assert (mutant_breq_merge == original_breq_merge);
      same_breq_inval:  assert (mutant_breq_inval == original_breq_inval);
      same_fe_accept:   assert (mutant_fe_accept == original_fe_accept);
      same_fe_split:    assert (mutant_fe_split == original_fe_split);
      same_fe_empty:    assert (mutant_fe_empty == original_fe_empty);
    end
    if (original_entry) begin
      same_breq_tag:        assert (mutant_breq_tag == original_breq_tag);
      same_breq_set:        assert (mutant_breq_set == original_breq_set);
      same_breq_addr:       assert (mutant_breq_addr == original_breq_addr);
      same_breq_slot_en:    assert (mutant_breq_slot_en == original_breq_slot_en);
      same_breq_slot_texel: assert (mutant_breq_slot_texel == original_breq_slot_texel);
      same_breq_mask:       assert (mutant_breq_mask == original_breq_mask);
      same_breq_more:       assert (mutant_breq_more == original_breq_more);
    end
    if (original_inval) begin
      same_inval_slot: assert (mutant_breq_tag[0][27:22] == original_breq_tag[0][27:22]
                               && mutant_breq_tag[1][27:22] == original_breq_tag[1][27:22]
                               && mutant_breq_tag[2][27:22] == original_breq_tag[2][27:22]
                               && mutant_breq_tag[3][27:22] == original_breq_tag[3][27:22]);
      same_breq_inval_all: assert (mutant_breq_inval_all == original_breq_inval_all);
    end
  end

`ifdef REACH
  // REACH
  // The mutated register must part from the original's after a reset.
  always_comb begin
    if (!first_cycle) begin
      count_ge16_stays_equal: assert (u_mutant.count_ge16 == u_original.count_ge16);
    end
  end
`endif

endmodule
