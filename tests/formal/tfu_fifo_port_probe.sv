// The AHB-Lite slave, the two wrapper FIFOs and the configuration registers, wired as in tfu_top.
module tfu_fifo_port_probe (
  // CLOCKS AND RESET PORTS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-LITE
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // CORE-SIDE INPUTS OF THE REGISTERS
  input  logic [3:0]   bevt_hit,
  input  logic [3:0]   bevt_miss,
  input  logic [3:0]   bevt_merge,
  input  logic         fe_accept,
  input  logic         fe_split,
  input  logic         fill_l2_request,
  input  logic         east_taken,
  input  logic         fe_empty,
  input  logic         fill_credits_home,

  // WATCHED INSIDE
  output logic         cmd_write,      // a command enters its FIFO at this hclk edge
  output logic [1:0]   cmd_write_slot,
  output logic         cmd_read,       // the registers take a command at this core_clk edge
  output logic [1:0]   cmd_read_slot,
  output logic         resp_write,     // a response enters its FIFO at this core_clk edge
  output logic [1:0]   resp_write_slot,
  output logic [31:0]  resp_write_word,
  output logic         resp_read,      // the slave takes a response at this hclk edge
  output logic [1:0]   resp_read_slot,

  // STATE FOR THE LEMMAS OF THE CHECK
  output logic [2:0]   slave_state,
  output logic         hrdata_bit,
  output logic         sync_core_fabric_n,   // core_rst_n synchronised to hclk
  output logic         sync_core_core_n,     // core_rst_n synchronised to core_clk
  output logic         sync_fabric_fabric_n, // hresetn synchronised to hclk
  output logic         sync_fabric_core_n,   // hresetn synchronised to core_clk
  output logic         fabric_side_rst,
  output logic         core_side_rst,
  output logic [2:0]   cmd_wr_gray,
  output logic [2:0]   cmd_rd_gray,
  output logic [2:0]   cmd_wr_gray_at_rd,
  output logic [2:0]   cmd_rd_gray_at_wr,
  output logic         cmd_wr_run,
  output logic         cmd_wr_clear,         // the write side clears its pointer at this edge
  output logic         cmd_rd_drain,
  output logic         cmd_rd_drain_ends,    // the read side ends its drain at this edge
  output logic [2:0]   resp_wr_gray,
  output logic [2:0]   resp_rd_gray,
  output logic [2:0]   resp_wr_gray_at_rd,
  output logic [2:0]   resp_rd_gray_at_wr,
  output logic         resp_wr_run,
  output logic         resp_wr_clear,
  output logic         resp_rd_drain,
  output logic         resp_rd_drain_ends,
  output logic [3:0]   resp_word_bits,       // bit 0 of each response slot
  output logic         regs_command,
  output logic         regs_pending
);

  // RESET SYNCHRONISERS
  logic core_rst_core_n;
  logic core_rst_fabric_n;
  logic fabric_rst_fabric_n;
  logic fabric_rst_core_n;

  tfu_reset_sync u_core_rst_core (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_core_n)
  );

  tfu_reset_sync u_core_rst_fabric (
    .clk      (hclk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_fabric_n)
  );

  tfu_reset_sync u_fabric_rst_fabric (
    .clk      (hclk),
    .rst_in_n (hresetn),
    .rst_n    (fabric_rst_fabric_n)
  );

  tfu_reset_sync u_fabric_rst_core (
    .clk      (core_clk),
    .rst_in_n (hresetn),
    .rst_n    (fabric_rst_core_n)
  );

  // AHB-LITE SLAVE AND CLOCK CROSSING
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

  // CONFIGURATION REGISTERS
  // Only the command and response handshakes matter here, so the
  // configuration outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */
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
    .cfg_coalesce      (),
    .cfg_pending       (),
    .cfg_desc_we       (),
    .cfg_desc_slot     (),
    .cfg_desc_data     (),
    .cfg_rate_we       (),
    .cfg_rate_addr     (),
    .cfg_rate_data     (),
    .cfg_inval         (),
    .cfg_inval_all     (),
    .cfg_inval_slot    (),
    .cfg_credits       (),
    .cfg_weights       (),
    .cfg_fill_load     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // WATCHED INSIDE
  function automatic logic [1:0] slot_of(input logic [2:0] gray);
    slot_of[1] = gray[2] ^ gray[1];
    slot_of[0] = gray[2] ^ gray[1] ^ gray[0];
  endfunction

  assign cmd_write       = cmd_push && !cmd_full;
  assign cmd_write_slot  = slot_of(u_cmd_fifo.wr_gray);
  assign cmd_read        = cmd_pop && cmd_offered;
  assign cmd_read_slot   = slot_of(u_cmd_fifo.rd_gray);
  assign resp_write      = resp_push && !resp_full;
  assign resp_write_slot = slot_of(u_resp_fifo.wr_gray);
  assign resp_write_word = resp_write_data;
  assign resp_read       = resp_pop && resp_valid;
  assign resp_read_slot  = slot_of(u_resp_fifo.rd_gray);

  // STATE FOR THE LEMMAS OF THE CHECK
  assign slave_state          = u_ahb_slave.state;
  assign hrdata_bit           = hrdata[0];
  assign sync_core_fabric_n   = core_rst_fabric_n;
  assign sync_core_core_n     = core_rst_core_n;
  assign sync_fabric_fabric_n = fabric_rst_fabric_n;
  assign sync_fabric_core_n   = fabric_rst_core_n;
  assign fabric_side_rst      = !fabric_side_rst_n;
  assign core_side_rst        = !core_side_rst_n;
  assign cmd_wr_gray          = u_cmd_fifo.wr_gray;
  assign cmd_rd_gray          = u_cmd_fifo.rd_gray;
  assign cmd_wr_gray_at_rd    = u_cmd_fifo.wr_gray_at_rd;
  assign cmd_rd_gray_at_wr    = u_cmd_fifo.rd_gray_at_wr;
  assign cmd_wr_run           = u_cmd_fifo.wr_run;
  assign cmd_wr_clear         = u_cmd_fifo.wr_other_reset_held;
  assign cmd_rd_drain         = u_cmd_fifo.rd_drain;
  assign cmd_rd_drain_ends    = u_cmd_fifo.rd_drain_ends;
  assign resp_wr_gray         = u_resp_fifo.wr_gray;
  assign resp_rd_gray         = u_resp_fifo.rd_gray;
  assign resp_wr_gray_at_rd   = u_resp_fifo.wr_gray_at_rd;
  assign resp_rd_gray_at_wr   = u_resp_fifo.rd_gray_at_wr;
  assign resp_wr_run          = u_resp_fifo.wr_run;
  assign resp_wr_clear        = u_resp_fifo.wr_other_reset_held;
  assign resp_rd_drain        = u_resp_fifo.rd_drain;
  assign resp_rd_drain_ends   = u_resp_fifo.rd_drain_ends;
  assign resp_word_bits       = {u_resp_fifo.mem[3][0], u_resp_fifo.mem[2][0], u_resp_fifo.mem[1][0],
                                 u_resp_fifo.mem[0][0]};
  assign regs_command         = u_regs.command_valid;
  assign regs_pending         = u_regs.action_pending;

endmodule
