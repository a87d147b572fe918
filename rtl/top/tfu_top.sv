// Texture fetch unit top level: front end, four banks, east return path, fill arbiter and AHB-Lite control.
module tfu_top (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // Chain 4 and the top's own flops are stitched by the flow after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out,

  // West: sample requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [5:0]   req_slot,
  input  logic [8:0]   req_x,
  input  logic [8:0]   req_y,
  input  logic [23:0]  req_u0,
  input  logic [23:0]  req_v0,
  input  logic [23:0]  req_u1,
  input  logic [23:0]  req_v1,
  input  logic [1:0]   req_mask,
  input  logic [7:0]   req_lod,

  // East: texels
  output logic         tex_valid,
  output logic [255:0] tex_data,
  output logic [1:0]   tex_mask,
  input  logic         tex_stall,

  // North: L2
  output logic         l2_req_valid,
  output logic [33:0]  l2_req_addr,
  output logic [7:0]   l2_req_id,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic [7:0]   l2_fill_id,
  input  logic         l2_fill_beat,
  input  logic [255:0] l2_fill_data,

  // South: AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  // RESET SYNCHRONISERS
  logic core_rst_core_n;     // core reset in core_clk
  logic core_rst_fabric_n;   // core reset in hclk
  logic fabric_rst_fabric_n; // fabric reset in hclk
  logic fabric_rst_core_n;   // fabric reset in core_clk

  tfu_reset_sync u_core_rst_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_n     (core_rst_core_n)
  );

  tfu_reset_sync u_core_rst_fabric (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .rst_n     (core_rst_fabric_n)
  );

  tfu_reset_sync u_fabric_rst_fabric (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .rst_n     (fabric_rst_fabric_n)
  );

  tfu_reset_sync u_fabric_rst_core (
    .clk       (core_clk),
    .rst_in_n  (hresetn),
    .rst_n     (fabric_rst_core_n)
  );

  // FRONT END
  logic                breq_valid;
  logic [3:0]          breq_lookup;
  logic [3:0]          breq_merge;
  logic [3:0][27:0]    breq_tag;
  logic [3:0][3:0]     breq_set;
  logic [3:0][33:0]    breq_addr;
  logic [3:0][7:0]     breq_slot_en;
  logic [3:0][31:0]    breq_slot_texel;
  logic [1:0]          breq_mask;
  logic                breq_more;
  logic                breq_inval;
  logic                breq_inval_all;
  logic [3:0]          breq_hold;

  logic                cfg_coalesce;
  logic                cfg_pending;
  logic                cfg_desc_we;
  logic [5:0]          cfg_desc_slot;
  logic [255:0]        cfg_desc_data;
  logic                cfg_rate_we;
  logic [7:0]          cfg_rate_addr;
  logic [31:0]         cfg_rate_data;
  logic                cfg_inval;
  logic                cfg_inval_all;
  logic [5:0]          cfg_inval_slot;

  logic                east_stall_q;
  logic                east_taken;
  logic                east_taken_split;
  logic                east_late;
  logic                east_behind;
  logic                fe_accept;
  logic                fe_split;
  logic                fe_empty;

  tfu_front u_front (
    .core_clk        (core_clk),
    .rst_n           (core_rst_core_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_slot        (req_slot),
    .req_x           (req_x),
    .req_y           (req_y),
    .req_u0          (req_u0),
    .req_v0          (req_v0),
    .req_u1          (req_u1),
    .req_v1          (req_v1),
    .req_mask        (req_mask),
    .req_lod         (req_lod),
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
    .cfg_coalesce    (cfg_coalesce),
    .cfg_pending     (cfg_pending),
    .cfg_desc_we     (cfg_desc_we),
    .cfg_desc_slot   (cfg_desc_slot),
    .cfg_desc_data   (cfg_desc_data),
    .cfg_rate_we     (cfg_rate_we),
    .cfg_rate_addr   (cfg_rate_addr),
    .cfg_rate_data   (cfg_rate_data),
    .cfg_inval       (cfg_inval),
    .cfg_inval_all   (cfg_inval_all),
    .cfg_inval_slot  (cfg_inval_slot),
    .east_stall_q    (east_stall_q),
    .east_taken      (east_taken),
    .east_taken_split (east_taken_split),
    .east_late       (east_late),
    .east_behind     (east_behind),
    .fe_accept       (fe_accept),
    .fe_split        (fe_split),
    .fe_empty        (fe_empty)
  );

  // BANKS
  // Core scan chain k runs through the four banks in order.
  logic [3:0]          bfill_valid;
  logic [1:0][5:0]     bfill_line;    // one bus per bank pair
  logic [1:0]          bfill_beat;
  logic [1:0][255:0]   bfill_data;
  logic [3:0]          bmiss_valid;
  logic [3:0][33:0]    bmiss_addr;
  logic [3:0][5:0]     bmiss_line;
  logic [3:0]          bmiss_pop;
  logic [3:0][255:0]   bret_data;
  logic [3:0][1:0]     bret_mask;
  logic [3:0]          bret_pass;
  logic [3:0][2:0]     bret_count;
  logic                bret_pop;
  logic [3:0]          bevt_hit;
  logic [3:0]          bevt_miss;
  logic [3:0]          bevt_merge;
  logic [4:0][3:0]     scan_link;

  assign scan_link[0] = scan_in[3:0];
  assign scan_out[3:0] = scan_link[4];

  assign scan_out[4] = 1'b0;

  tfu_bank u_bank0 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_core_n),
    .breq_valid      (breq_valid),
    .breq_lookup     (breq_lookup[0]),
    .breq_merge      (breq_merge[0]),
    .breq_tag        (breq_tag[0]),
    .breq_set        (breq_set[0]),
    .breq_addr       (breq_addr[0]),
    .breq_slot_en    (breq_slot_en[0]),
    .breq_slot_texel (breq_slot_texel[0]),
    .breq_mask       (breq_mask),
    .breq_more       (breq_more),
    .breq_inval      (breq_inval),
    .breq_inval_all  (breq_inval_all),
    .breq_hold       (breq_hold[0]),
    .bfill_valid     (bfill_valid[0]),
    .bfill_line      (bfill_line[0]),
    .bfill_beat      (bfill_beat[0]),
    .bfill_data      (bfill_data[0]),
    .bmiss_valid     (bmiss_valid[0]),
    .bmiss_addr      (bmiss_addr[0]),
    .bmiss_line      (bmiss_line[0]),
    .bmiss_pop       (bmiss_pop[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[0]),
    .scan_out        (scan_link[1]),
    .bret_data       (bret_data[0]),
    .bret_mask       (bret_mask[0]),
    .bret_pass       (bret_pass[0]),
    .bret_count      (bret_count[0]),
    .bret_pop        (bret_pop),
    .bevt_hit        (bevt_hit[0]),
    .bevt_miss       (bevt_miss[0]),
    .bevt_merge      (bevt_merge[0])
  );

  tfu_bank u_bank1 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_core_n),
    .breq_valid      (breq_valid),
    .breq_lookup     (breq_lookup[1]),
    .breq_merge      (breq_merge[1]),
    .breq_tag        (breq_tag[1]),
    .breq_set        (breq_set[1]),
    .breq_addr       (breq_addr[1]),
    .breq_slot_en    (breq_slot_en[1]),
    .breq_slot_texel (breq_slot_texel[1]),
    .breq_mask       (breq_mask),
    .breq_more       (breq_more),
    .breq_inval      (breq_inval),
    .breq_inval_all  (breq_inval_all),
    .breq_hold       (breq_hold[1]),
    .bfill_valid     (bfill_valid[1]),
    .bfill_line      (bfill_line[0]),
    .bfill_beat      (bfill_beat[0]),
    .bfill_data      (bfill_data[0]),
    .bmiss_valid     (bmiss_valid[1]),
    .bmiss_addr      (bmiss_addr[1]),
    .bmiss_line      (bmiss_line[1]),
    .bmiss_pop       (bmiss_pop[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[1]),
    .scan_out        (scan_link[2]),
    .bret_data       (bret_data[1]),
    .bret_mask       (bret_mask[1]),
    .bret_pass       (bret_pass[1]),
    .bret_count      (bret_count[1]),
    .bret_pop        (bret_pop),
    .bevt_hit        (bevt_hit[1]),
    .bevt_miss       (bevt_miss[1]),
    .bevt_merge      (bevt_merge[1])
  );

  tfu_bank u_bank2 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_core_n),
    .breq_valid      (breq_valid),
    .breq_lookup     (breq_lookup[2]),
    .breq_merge      (breq_merge[2]),
    .breq_tag        (breq_tag[2]),
    .breq_set        (breq_set[2]),
    .breq_addr       (breq_addr[2]),
    .breq_slot_en    (breq_slot_en[2]),
    .breq_slot_texel (breq_slot_texel[2]),
    .breq_mask       (breq_mask),
    .breq_more       (breq_more),
    .breq_inval      (breq_inval),
    .breq_inval_all  (breq_inval_all),
    .breq_hold       (breq_hold[2]),
    .bfill_valid     (bfill_valid[2]),
    .bfill_line      (bfill_line[1]),
    .bfill_beat      (bfill_beat[1]),
    .bfill_data      (bfill_data[1]),
    .bmiss_valid     (bmiss_valid[2]),
    .bmiss_addr      (bmiss_addr[2]),
    .bmiss_line      (bmiss_line[2]),
    .bmiss_pop       (bmiss_pop[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[2]),
    .scan_out        (scan_link[3]),
    .bret_data       (bret_data[2]),
    .bret_mask       (bret_mask[2]),
    .bret_pass       (bret_pass[2]),
    .bret_count      (bret_count[2]),
    .bret_pop        (bret_pop),
    .bevt_hit        (bevt_hit[2]),
    .bevt_miss       (bevt_miss[2]),
    .bevt_merge      (bevt_merge[2])
  );

  tfu_bank u_bank3 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_core_n),
    .breq_valid      (breq_valid),
    .breq_lookup     (breq_lookup[3]),
    .breq_merge      (breq_merge[3]),
    .breq_tag        (breq_tag[3]),
    .breq_set        (breq_set[3]),
    .breq_addr       (breq_addr[3]),
    .breq_slot_en    (breq_slot_en[3]),
    .breq_slot_texel (breq_slot_texel[3]),
    .breq_mask       (breq_mask),
    .breq_more       (breq_more),
    .breq_inval      (breq_inval),
    .breq_inval_all  (breq_inval_all),
    .breq_hold       (breq_hold[3]),
    .bfill_valid     (bfill_valid[3]),
    .bfill_line      (bfill_line[1]),
    .bfill_beat      (bfill_beat[1]),
    .bfill_data      (bfill_data[1]),
    .bmiss_valid     (bmiss_valid[3]),
    .bmiss_addr      (bmiss_addr[3]),
    .bmiss_line      (bmiss_line[3]),
    .bmiss_pop       (bmiss_pop[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[3]),
    .scan_out        (scan_link[4]),
    .bret_data       (bret_data[3]),
    .bret_mask       (bret_mask[3]),
    .bret_pass       (bret_pass[3]),
    .bret_count      (bret_count[3]),
    .bret_pop        (bret_pop),
    .bevt_hit        (bevt_hit[3]),
    .bevt_miss       (bevt_miss[3]),
    .bevt_merge      (bevt_merge[3])
  );

  // EAST RETURN PATH
  tfu_east u_east (
    .core_clk        (core_clk),
    .rst_n           (core_rst_core_n),
    .bret_data       (bret_data),
    .bret_mask       (bret_mask),
    .bret_pass       (bret_pass),
    .bret_count      (bret_count),
    .bret_pop        (bret_pop),
    .tex_valid       (tex_valid),
    .tex_data        (tex_data),
    .tex_mask        (tex_mask),
    .tex_stall       (tex_stall),
    .fe_accept       (fe_accept),
    .east_stall_q    (east_stall_q),
    .east_taken      (east_taken),
    .east_taken_split (east_taken_split),
    .east_late       (east_late),
    .east_behind     (east_behind)
  );

  // FILL ARBITER AND L2 PORT
  logic [3:0]          cfg_credits;
  logic [15:0]         cfg_weights;
  logic                cfg_fill_load;
  logic                fill_credits_home;
  logic                fill_l2_request;
  logic [3:0]          fill_valid;
  logic [5:0]          fill_line;
  logic                fill_beat;
  logic [255:0]        fill_data;

  tfu_fill u_fill (
    .core_clk          (core_clk),
    .rst_n             (core_rst_core_n),
    .bmiss_valid       (bmiss_valid),
    .bmiss_addr        (bmiss_addr),
    .bmiss_line        (bmiss_line),
    .bmiss_pop         (bmiss_pop),
    .l2_req_valid      (l2_req_valid),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id),
    .l2_req_credit     (l2_req_credit),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_data      (l2_fill_data),
    .bfill_valid       (fill_valid),
    .bfill_line        (fill_line),
    .bfill_beat        (fill_beat),
    .bfill_data        (fill_data),
    .cfg_credits       (cfg_credits),
    .cfg_weights       (cfg_weights),
    .cfg_fill_load     (cfg_fill_load),
    .fill_credits_home (fill_credits_home),
    .fill_l2_request   (fill_l2_request)
  );

  // FILL REGISTERS BESIDE THE BANK PAIRS
  // The port registers in the north strip reach the far banks through
  // 230 to 300 um of wire, more than one cycle at SS, so each bank pair
  // takes the fill beat from its own register one cycle later.
  tfu_fill_pair u_fill_pair0 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_core_n),
    .fill_valid  (fill_valid[1:0]),
    .fill_line   (fill_line),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .bfill_valid (bfill_valid[1:0]),
    .bfill_line  (bfill_line[0]),
    .bfill_beat  (bfill_beat[0]),
    .bfill_data  (bfill_data[0])
  );

  tfu_fill_pair u_fill_pair1 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_core_n),
    .fill_valid  (fill_valid[3:2]),
    .fill_line   (fill_line),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .bfill_valid (bfill_valid[3:2]),
    .bfill_line  (bfill_line[1]),
    .bfill_beat  (bfill_beat[1]),
    .bfill_data  (bfill_data[1])
  );

  // AHB-LITE SLAVE AND CLOCK CROSSING
  // Either reset empties both FIFOs, so each side takes the AND of the two
  // resets synchronised into its own clock. The slave takes hresetn from the
  // port, which AHB-Lite releases synchronously to hclk, so it samples the
  // address phase at the first edge after the release. It waits while the
  // command FIFO comes out of reset.
  logic         fabric_side_rst_n;
  logic         core_side_rst_n;
  logic         cmd_push;
  logic [42:0]  cmd_write_data;
  logic         cmd_full;
  logic         cmd_valid;
  logic [42:0]  cmd_read_data;
  logic         cmd_pop;
  logic         resp_push;
  logic [31:0]  resp_write_data;
  logic         resp_full;
  logic         resp_valid;
  logic [31:0]  resp_read_data;
  logic         resp_pop;
  logic         cmd_offered;

  assign fabric_side_rst_n = fabric_rst_fabric_n & core_rst_fabric_n;
  assign core_side_rst_n = core_rst_core_n & fabric_rst_core_n;

  tfu_ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hrst_n     (hresetn),
    .core_rst_n (core_rst_fabric_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .cmd_push   (cmd_push),
    .cmd_data   (cmd_write_data),
    .cmd_full   (cmd_full),
    .resp_pop   (resp_pop),
    .resp_data  (resp_read_data),
    .resp_valid (resp_valid)
  );

  tfu_async_fifo #(
    .WIDTH (43)
  ) u_cmd_fifo (
    .wr_clk   (hclk),
    .wr_rst_n (fabric_side_rst_n),
    .wr_en    (cmd_push),
    .wr_data  (cmd_write_data),
    .wr_full  (cmd_full),
    .rd_clk   (core_clk),
    .rd_rst_n (core_side_rst_n),
    .rd_en    (cmd_pop),
    .rd_data  (cmd_read_data),
    .rd_valid (cmd_valid)
  );

  // One transfer is in flight at a time, so the response FIFO is full only
  // while it comes out of reset. A command is taken only while its response
  // can be written.
  assign cmd_offered = cmd_valid && !resp_full;

  tfu_async_fifo #(
    .WIDTH (32)
  ) u_resp_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_side_rst_n),
    .wr_en    (resp_push),
    .wr_data  (resp_write_data),
    .wr_full  (resp_full),
    .rd_clk   (hclk),
    .rd_rst_n (fabric_side_rst_n),
    .rd_en    (resp_pop),
    .rd_data  (resp_read_data),
    .rd_valid (resp_valid)
  );

  // CONFIGURATION REGISTERS AND COUNTERS
  tfu_regs u_regs (
    .core_clk          (core_clk),
    .rst_n             (core_rst_core_n),
    .hrst_n            (fabric_rst_core_n),
    .cmd_valid         (cmd_offered),
    .cmd_data          (cmd_read_data),
    .cmd_pop           (cmd_pop),
    .resp_push         (resp_push),
    .resp_data         (resp_write_data),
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

endmodule
