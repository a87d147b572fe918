// Proof that the staged descriptor holds in every descriptor SRAM write cycle.
module tfu_regs_desc_hold (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        hrst_n,

  // COMMAND FIFO READ SIDE
  input  logic        cmd_valid,
  input  logic [42:0] cmd_data,

  // EVENTS
  input  logic [3:0]  bevt_hit,
  input  logic [3:0]  bevt_miss,
  input  logic [3:0]  bevt_merge,
  input  logic        fe_accept,
  input  logic        fe_split,
  input  logic        fill_l2_request,
  input  logic        east_taken,

  // DRAIN
  input  logic        fe_empty,
  input  logic        fill_credits_home
);

  // UNIT UNDER PROOF
  logic         cmd_pop;
  logic         resp_push;
  logic [31:0]  resp_data;
  logic         cfg_coalesce;
  logic         cfg_pending;
  logic         cfg_desc_we;
  logic [5:0]   cfg_desc_slot;
  logic [255:0] cfg_desc_data;
  logic         cfg_rate_we;
  logic [7:0]   cfg_rate_addr;
  logic [31:0]  cfg_rate_data;
  logic         cfg_inval;
  logic         cfg_inval_all;
  logic [5:0]   cfg_inval_slot;
  logic [3:0]   cfg_credits;
  logic [15:0]  cfg_weights;
  logic         cfg_fill_load;

  tfu_regs u_regs (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .hrst_n            (hrst_n),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_pop           (cmd_pop),
    .resp_push         (resp_push),
    .resp_data         (resp_data),
    .bevt_hit          (bevt_hit),
    .bevt_miss         (bevt_miss),
    .bevt_merge        (bevt_merge),
    .fe_accept         (fe_accept),
    .fe_split          (fe_split),
    .fill_l2_request   (fill_l2_request),
    .east_taken        (east_taken),
    .fe_empty          (fe_empty),
    .fill_credits_home (fill_credits_home),
    .cfg_coalesce      (cfg_coalesce),
    .cfg_pending       (cfg_pending),
    .cfg_desc_we       (cfg_desc_we),
    .cfg_desc_slot     (cfg_desc_slot),
    .cfg_desc_data     (cfg_desc_data),
    .cfg_rate_we       (cfg_rate_we),
    .cfg_rate_addr     (cfg_rate_addr),
    .cfg_rate_data     (cfg_rate_data),
    .cfg_inval         (cfg_inval),
    .cfg_inval_all     (cfg_inval_all),
    .cfg_inval_slot    (cfg_inval_slot),
    .cfg_credits       (cfg_credits),
    .cfg_weights       (cfg_weights),
    .cfg_fill_load     (cfg_fill_load)
  );

  // CYCLE COUNT
  // Every register of the unit starts free, so the first state may be one
  // that no reset or input sequence reaches. One clock edge is enough to
  // leave such a state, so the invariant is judged from cycle 1 and the
  // data check, which looks one cycle back, from cycle 2.
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge core_clk) begin
    if (cycle < 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  // PREVIOUS CYCLE
  logic [255:0] desc_data_past;

  always_ff @(posedge core_clk) begin
    desc_data_past <= cfg_desc_data;
  end

  // PROPERTIES
  // The invariant makes the data check inductive in one step. No input is
  // constrained.
  always_comb begin
    if (cycle >= 2'd1) begin
      pending_blocks_command: assert (!(u_regs.action_pending && u_regs.command_valid));
    end
    if (cycle >= 2'd2 && cfg_desc_we) begin
      desc_data_held: assert (cfg_desc_data == desc_data_past);
    end
  end

endmodule
