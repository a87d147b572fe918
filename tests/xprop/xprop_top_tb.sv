`timescale 1ns/1fs

// Four-state reset check of the top: every flop and memory starts unknown,
// both resets are held for their minimum length from time 0, and AHB-Lite
// transfers after the release, a second pair of resets in mid-run and the
// transfers after it must all end. Each control output must be known from
// SYNC_CYCLES cycles after the first release to the end of the run.
module xprop_top_tb;

  localparam real CORE_PERIOD = 0.937;
  localparam real FABRIC_PERIOD = 2.5;
  // Minimum length of both resets: 4 cycles of each clock
  localparam real RESET_LENGTH = 10.0;
  // A release reaches a domain two to three of its cycles after the port rises.
  localparam int SYNC_CYCLES = 3;
  localparam int CHECKS = 6;
  localparam real DRIVE_NS = 0.1;

  // TRANSFER TIMING
  // The specification gives no cycle count for a transfer. RESPONSE_BOUND
  // adds up, at the nominal clocks, the steps that the interface description
  // (sections Clocks, resets and modes; AHB-Lite slave) and the
  // specification (section Resets) name.
  // Crossing of a plain transfer, from the edge that samples its address:
  //   1 hclk edge to push the command,
  //   3 core_clk edges through the two-flop synchroniser, with the phase,
  //   2 core_clk edges for the registers to take the command and push the response,
  //   3 hclk edges through the synchroniser back, with the phase,
  //   1 hclk edge for the slave to take the response.
  //   The 5 core_clk edges (4.7 ns) take 2 hclk cycles and 1 more for the
  //   phase: 1 + 3 + 3 + 1 = 8 hclk cycles.
  // FIFO handshake after a release, which the slave waits for:
  //   3 hclk edges for the release to reach the write side, 1 for its flag,
  //   5 core_clk edges to synchronise it, hold it at two edges and end the
  //   drain (3 hclk cycles with the phase), 3 hclk edges to synchronise the
  //   drain's end and 1 to hold it: it ends by hclk edge 11.
  // A transfer sampled at hclk edge EARLY_EDGE (4), the first after the core
  // reset stops holding in hclk, waits up to 7 hclk cycles for the handshake and 8 for
  // the crossing: 15, within 16.
  localparam int RESPONSE_BOUND = 16;
  // Edges after a release at which transfers are sampled: the first edge
  // after the core reset stops holding in hclk, and a later one.
  localparam int EARLY_EDGE = 4;
  localparam int SETTLE_EDGES = 30;
  // Idle hclk cycles before the second reset and after the last transfer
  localparam int GAP_EDGES = 10;

  // REGISTERS
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] CTRL_WRITTEN = 32'h0000_0000;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic released = 1'b0;
  logic stop = 1'b0;
  int   core_cycles = 0;
  int   fabric_cycles = 0;
  int   hclk_edges = 0;
  int   release_edge = 0;

  logic         req_ready;
  logic         tex_valid;
  logic [255:0] tex_data;
  logic [1:0]   tex_mask;
  logic         l2_req_valid;
  logic [33:0]  l2_req_addr;
  logic [7:0]   l2_req_id;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [4:0]   scan_out;
  logic [CHECKS-1:0] done;

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) hclk = ~hclk;

  always @(posedge core_clk) begin
    if (released) begin
      core_cycles <= core_cycles + 1;
    end
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    if (released) begin
      fabric_cycles <= fabric_cycles + 1;
    end
  end

  // DESIGN
  // Mode func, every input but the AHB-Lite master's idle and known. The
  // bus has one slave, so hready is its hreadyout.
  tfu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out),
    .req_valid     (1'b0),
    .req_ready     (req_ready),
    .req_slot      (6'd0),
    .req_x         (9'd0),
    .req_y         (9'd0),
    .req_u0        (24'd0),
    .req_v0        (24'd0),
    .req_u1        (24'd0),
    .req_v1        (24'd0),
    .req_mask      (2'd0),
    .req_lod       (8'd0),
    .tex_valid     (tex_valid),
    .tex_data      (tex_data),
    .tex_mask      (tex_mask),
    .tex_stall     (1'b0),
    .l2_req_valid  (l2_req_valid),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_req_credit (1'b0),
    .l2_fill_valid (1'b0),
    .l2_fill_id    (8'd0),
    .l2_fill_beat  (1'b0),
    .l2_fill_data  (256'd0),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata)
  );

  xprop_ahb u_ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // OUTPUT CHECKS
  // Core outputs from SYNC_CYCLES core cycles after the first release,
  // AHB-Lite outputs from SYNC_CYCLES fabric cycles after it, each to the
  // end of the run, the second reset included.
  xprop_watch #(.NAME("tfu_top req_ready"), .CYCLES(0)) watch_req_ready (
    .clock (core_clk), .enable (core_cycles >= SYNC_CYCLES), .stop (stop), .value (req_ready), .done (done[0])
  );

  xprop_watch #(.NAME("tfu_top tex_valid"), .CYCLES(0)) watch_tex_valid (
    .clock (core_clk), .enable (core_cycles >= SYNC_CYCLES), .stop (stop), .value (tex_valid), .done (done[1])
  );

  xprop_watch #(.NAME("tfu_top tex_mask"), .WIDTH(2), .CYCLES(0)) watch_tex_mask (
    .clock (core_clk), .enable (core_cycles >= SYNC_CYCLES), .stop (stop), .value (tex_mask), .done (done[2])
  );

  xprop_watch #(.NAME("tfu_top l2_req_valid"), .CYCLES(0)) watch_l2_req_valid (
    .clock (core_clk), .enable (core_cycles >= SYNC_CYCLES), .stop (stop), .value (l2_req_valid), .done (done[3])
  );

  xprop_watch #(.NAME("tfu_top hreadyout"), .CYCLES(0)) watch_hreadyout (
    .clock (hclk), .enable (fabric_cycles >= SYNC_CYCLES), .stop (stop), .value (hreadyout), .done (done[4])
  );

  xprop_watch #(.NAME("tfu_top hresp"), .CYCLES(0)) watch_hresp (
    .clock (hclk), .enable (fabric_cycles >= SYNC_CYCLES), .stop (stop), .value (hresp), .done (done[5])
  );

  // RESETS
  // Both resets rise together, DRIVE_NS after an hclk edge, which releases
  // hresetn synchronously to hclk.
  task automatic release_resets();
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    released = 1'b1;
    release_edge = hclk_edges;
  endtask

  // Both low for RESET_LENGTH from DRIVE_NS after an edge: 4 hclk edges
  // and 10 core_clk edges see them low.
  task automatic pulse_resets();
    @(posedge hclk);
    #(DRIVE_NS);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    $display("Resets low at %0.3f ns for %0.3f ns", $realtime, RESET_LENGTH);
    #(RESET_LENGTH);
    release_resets();
  endtask

  // Returns DRIVE_NS after hclk edge `edges - 1` after the release, so
  // that the next address phase is sampled at edge `edges`.
  task automatic wait_after_release(input int edges);
    while (hclk_edges - release_edge < edges - 1) begin
      @(posedge hclk);
      #(DRIVE_NS);
    end
  endtask

  task automatic wait_edges(input int edges);
    repeat (edges) @(posedge hclk);
    #(DRIVE_NS);
  endtask

  // TRANSFER CHECKS
  function automatic string register_name(input logic [11:0] address);
    case (address)
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // One transfer, judged on its end within RESPONSE_BOUND, its response,
  // the two-cycle shape of an ERROR and, for a read, its data. The result
  // line is "PASS|FAIL tfu_top NAME: ...".
  task automatic checked_transfer(input string name, input logic write, input logic [11:0] address,
                                  input logic [31:0] data, input logic expect_error,
                                  input logic [31:0] expect_read);
    string what;
    string timing;
    int sample_edge;

    if (write) begin
      what = $sformatf("write of 0x%08h to %0s", data, register_name(address));
    end else begin
      what = $sformatf("read of %0s", register_name(address));
    end
    u_ahb.transfer(write, address, data, RESPONSE_BOUND);
    sample_edge = hclk_edges - release_edge;

    if (!u_ahb.sampled) begin
      $display("FAIL tfu_top %0s: %0s not sampled within %0d hclk cycles, hreadyout %b at %0.3f ns",
               name, what, RESPONSE_BOUND, hreadyout, u_ahb.sampled_at);
      return;
    end
    timing = $sformatf("sampled at %0.3f ns (hclk edge %0d after the release)",
                       u_ahb.sampled_at, sample_edge - u_ahb.data_cycles);
    if (!u_ahb.ended) begin
      $display("FAIL tfu_top %0s: %0s %0s did not end within %0d hclk cycles, hreadyout %b hresp %b at %0.3f ns",
               name, what, timing, RESPONSE_BOUND, hreadyout, hresp, u_ahb.ended_at);
      return;
    end
    timing = $sformatf("%0s, ended at %0.3f ns after %0d hclk cycles (bound %0d)",
                       timing, u_ahb.ended_at, u_ahb.data_cycles, RESPONSE_BOUND);
    if (u_ahb.error !== expect_error) begin
      $display("FAIL tfu_top %0s: %0s %0s with hresp %b, expected %0s",
               name, what, timing, u_ahb.error, expect_error ? "ERROR" : "OKAY");
    end else if (!u_ahb.shape_ok) begin
      $display("FAIL tfu_top %0s: %0s %0s, ERROR without its first cycle", name, what, timing);
    end else if (!write && !expect_error && u_ahb.read_data !== expect_read) begin
      $display("FAIL tfu_top %0s: %0s %0s read 0x%08h, expected 0x%08h",
               name, what, timing, u_ahb.read_data, expect_read);
    end else if (!write && !expect_error) begin
      $display("PASS tfu_top %0s: %0s %0s, OKAY 0x%08h", name, what, timing, u_ahb.read_data);
    end else begin
      $display("PASS tfu_top %0s: %0s %0s, %0s", name, what, timing, expect_error ? "ERROR" : "OKAY");
    end
  endtask

  // SEQUENCE
  // After each release a transfer is sampled at hclk edge 1, while the core
  // reset still holds in hclk, and must get a two-cycle ERROR. After the
  // first release CTRL is written at hclk edge SETTLE_EDGES and read back,
  // and STATUS must read idle: the specification's condition for a core
  // reset of minimum length. After the second release a read is sampled at
  // hclk edge EARLY_EDGE, is taken and waits for the FIFO handshake; CTRL
  // is then written at hclk edge SETTLE_EDGES and read back.
  initial begin
    #(RESET_LENGTH);
    release_resets();
    $display("Resets released at %0.3f ns", $realtime);
    checked_transfer("ahb1_first_edge", 1'b0, CTRL, 32'h0, 1'b1, 32'h0);
    wait_after_release(SETTLE_EDGES);
    checked_transfer("ahb1_write_ctrl", 1'b1, CTRL, CTRL_WRITTEN, 1'b0, 32'h0);
    checked_transfer("ahb1_read_ctrl", 1'b0, CTRL, 32'h0, 1'b0, CTRL_WRITTEN);
    checked_transfer("ahb1_read_status", 1'b0, STATUS, 32'h0, 1'b0, STATUS_IDLE);

    wait_edges(GAP_EDGES);
    pulse_resets();
    $display("Resets released at %0.3f ns", $realtime);
    checked_transfer("ahb2_first_edge", 1'b0, CTRL, 32'h0, 1'b1, 32'h0);
    wait_after_release(EARLY_EDGE);
    checked_transfer("ahb2_early_read", 1'b0, CTRL, 32'h0, 1'b0, CTRL_RESET);
    wait_after_release(SETTLE_EDGES);
    checked_transfer("ahb2_write_ctrl", 1'b1, CTRL, CTRL_WRITTEN, 1'b0, 32'h0);
    checked_transfer("ahb2_read_ctrl", 1'b0, CTRL, 32'h0, 1'b0, CTRL_WRITTEN);

    wait_edges(GAP_EDGES);
    $display("Run ends at %0.3f ns", $realtime);
    stop = 1'b1;
    wait (&done);
    $finish;
  end

endmodule
