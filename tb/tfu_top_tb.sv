module tfu_top_tb;

  // PROGRAM OPERATIONS (model/make_cases.py writes the same codes)
  localparam logic [7:0] OFFER = 8'h01;
  localparam logic [7:0] WAIT_ACCEPTED = 8'h02;
  localparam logic [7:0] DRAIN = 8'h03;
  localparam logic [7:0] WRITE = 8'h04;
  localparam logic [7:0] WRITE_BACKGROUND = 8'h05;
  localparam logic [7:0] JOIN = 8'h06;
  localparam logic [7:0] READ = 8'h07;
  localparam logic [7:0] READ_LOOKUPS = 8'h08;
  localparam logic [7:0] READ_L2_REQUESTS = 8'h09;
  localparam logic [7:0] STALL = 8'h0A;
  localparam logic [7:0] L2_LATENCY = 8'h0B;
  localparam logic [7:0] CREDIT_DELAY = 8'h0C;
  localparam logic [7:0] VALID = 8'h0D;
  localparam logic [7:0] WINDOW = 8'h0E;
  localparam logic [7:0] CORE_RESET = 8'h0F;
  localparam logic [7:0] FABRIC_RESET = 8'h10;
  localparam logic [7:0] BOTH_RESETS = 8'h11;
  localparam logic [7:0] DELAY = 8'h12;
  localparam logic [7:0] WAIT_L2_IDLE = 8'h13;
  localparam logic [7:0] RESET_IN_TRANSFER = 8'h14;
  localparam logic [7:0] READ_ANY = 8'h15;
  localparam logic [7:0] END = 8'h16;
  localparam logic [7:0] SPAN = 8'h17;
  localparam logic [7:0] L2_MARK = 8'h18;
  localparam logic [7:0] L2_SINCE = 8'h19;
  // model/make_cases.py writes these (AHB-Lite transfers around the resets)
  localparam logic [7:0] CLOCKS = 8'h1A;
  localparam logic [7:0] FIRST_WRITE = 8'h1B;
  localparam logic [7:0] RESET_PAIR = 8'h1C;
  localparam logic [7:0] RESET_EDGE = 8'h1D;

  // Registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CREDITS = 12'h008;
  localparam logic [11:0] WEIGHTS = 12'h00C;
  localparam logic [11:0] RATE_ADDR = 12'h010;
  localparam logic [11:0] RATE_DATA = 12'h014;
  localparam logic [11:0] DESC_STAGE0 = 12'h020;
  localparam logic [11:0] DESC_COMMIT = 12'h040;
  localparam logic [11:0] INVALIDATE = 12'h044;
  localparam logic [11:0] HITS = 12'h080;
  localparam logic [11:0] L2_REQUESTS = 12'h0C8;

  localparam int PROGRAM_WORDS = 4096;
  localparam int WATCHDOG_CYCLES = 40000;   // core cycles with no beat and no AHB response
  localparam int PLAIN_WAIT = 64;           // hclk cycles for a transfer that is not an action
  localparam int SPAN_WAIT = 100000;        // core cycles a new span may wait for the last one to close

  // CLOCKS AND RESETS
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;
  int   core_period_ps;
  int   hclk_period_ps;
  int   hclk_phase_ps;

  initial begin
    real period_ns;
    int seed;
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = int'(period_ns * 1000.0);
    hclk_period_ps = 2500;
    void'($value$plusargs("hclk_ps=%d", hclk_period_ps));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hclk_phase_ps = 0;
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
  end

  initial begin
    core_clk = 1'b0;
    #1;
    forever begin
      #(real'(core_period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(1.0 + real'(hclk_phase_ps) / 1000.0);
    forever begin
      #(real'(hclk_period_ps / 2) / 1000.0);
      hclk = 1'b1;
      #(real'(hclk_period_ps - hclk_period_ps / 2) / 1000.0);
      hclk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic         req_valid;
  logic         req_ready;
  logic [5:0]   req_slot;
  logic [8:0]   req_x;
  logic [8:0]   req_y;
  logic [23:0]  req_u0;
  logic [23:0]  req_v0;
  logic [23:0]  req_u1;
  logic [23:0]  req_v1;
  logic [1:0]   req_mask;
  logic [7:0]   req_lod;
  logic         tex_valid;
  logic [255:0] tex_data;
  logic [1:0]   tex_mask;
  logic         tex_stall;
  logic         l2_req_valid;
  logic [33:0]  l2_req_addr;
  logic [7:0]   l2_req_id;
  logic         l2_req_credit;
  logic         l2_fill_valid;
  logic [7:0]   l2_fill_id;
  logic         l2_fill_beat;
  logic [255:0] l2_fill_data;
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

  tfu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'b0),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_slot      (req_slot),
    .req_x         (req_x),
    .req_y         (req_y),
    .req_u0        (req_u0),
    .req_v0        (req_v0),
    .req_u1        (req_u1),
    .req_v1        (req_v1),
    .req_mask      (req_mask),
    .req_lod       (req_lod),
    .tex_valid     (tex_valid),
    .tex_data      (tex_data),
    .tex_mask      (tex_mask),
    .tex_stall     (tex_stall),
    .l2_req_valid  (l2_req_valid),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_req_credit (l2_req_credit),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_beat  (l2_fill_beat),
    .l2_fill_data  (l2_fill_data),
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

  // TESTBENCH UNITS
  logic        armed;
  logic        flush;
  int unsigned valid_percent;
  int unsigned latency_min;
  int unsigned latency_max;
  int unsigned credit_min;
  int unsigned credit_max;
  int unsigned credit_limit;
  int          window_first;
  int          window_last;
  int          offer_index;
  int unsigned queued;
  int unsigned outstanding_lines;
  int unsigned owed_credits;
  longint unsigned l2_seen;
  logic        ahb_busy;

  tfu_top_source u_source (
    .core_clk      (core_clk),
    .flush         (flush),
    .valid_percent (valid_percent),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_slot      (req_slot),
    .req_x         (req_x),
    .req_y         (req_y),
    .req_u0        (req_u0),
    .req_v0        (req_v0),
    .req_u1        (req_u1),
    .req_v1        (req_v1),
    .req_mask      (req_mask),
    .req_lod       (req_lod),
    .offer_index   (offer_index),
    .queued        (queued)
  );

  tfu_top_l2 u_l2 (
    .core_clk          (core_clk),
    .enable            (armed),
    .l2_req_valid      (l2_req_valid),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id),
    .l2_req_credit     (l2_req_credit),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_data      (l2_fill_data),
    .latency_min       (latency_min),
    .latency_max       (latency_max),
    .credit_min        (credit_min),
    .credit_max        (credit_max),
    .outstanding_lines (outstanding_lines),
    .owed_credits      (owed_credits),
    .requests_seen     (l2_seen)
  );

  tfu_top_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .enable    (armed),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .busy      (ahb_busy)
  );

  tfu_top_checker u_checker (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .enable        (armed),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .offer_index   (offer_index),
    .tex_valid     (tex_valid),
    .tex_data      (tex_data),
    .tex_mask      (tex_mask),
    .tex_stall     (tex_stall),
    .l2_req_valid  (l2_req_valid),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_req_credit (l2_req_credit),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .credit_limit  (credit_limit),
    .window_first  (window_first),
    .window_last   (window_last),
    .hclk          (hclk),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hwdata        (hwdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .ahb_busy      (ahb_busy)
  );

  // STALL GENERATOR
  int unsigned stall_percent;
  int unsigned stall_burst;
  int unsigned stall_left;

  initial begin
    tex_stall = 1'b0;
    stall_percent = 0;
    stall_burst = 1;
    stall_left = 0;
  end

  // Bursts of 1 to stall_burst cycles, started so that about stall_percent
  // of the cycles are stalled.
  always @(posedge core_clk) begin
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      tex_stall <= 1'b1;
    end else if (stall_percent > 0 && ($urandom % (100 * (stall_burst + 1) / 2)) < stall_percent) begin
      stall_left <= $urandom % stall_burst;
      tex_stall <= 1'b1;
    end else begin
      tex_stall <= 1'b0;
    end
  end

  // TASKS
  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", u_checker.cycle, message);
    $error("%s", message);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  function automatic bit is_action(input logic [11:0] address);
    return address == CREDITS || address == WEIGHTS || address == RATE_DATA
        || address == DESC_COMMIT || address == INVALIDATE;
  endfunction

  function automatic int unsigned credit_value(input logic [31:0] data);
    return data[3:0] == 0 ? 1 : int'(data[3:0]);
  endfunction

  // Core cycles that an action may wait: the fills and credits owed when it
  // starts, then the L2 requests issued meanwhile, credit-limited, each turn
  // with the longest credit delay and fill latency.
  function automatic longint action_bound(input longint in_flight, input longint l2_requests, input int unsigned credits);
    longint turns;
    turns = (l2_requests + longint'(credits) - 1) / longint'(credits) + 2;
    return 400 + 2 * in_flight + turns * longint'(latency_max + credit_max + 32);
  endfunction

  // AHB TRANSFERS
  // An action is taken by the core side within a few cycles of its data
  // phase, so from WATCH_CYCLES after the transfer starts until it ends no
  // request may be accepted.
  localparam int WATCH_CYCLES = 24;
  localparam int RESPONSE_HCLK = 6;
  logic   watch_on;
  int     watch_count;
  longint watch_accepted;
  longint watch_cycle;

  initial begin
    watch_on = 1'b0;
    watch_count = 0;
    watch_accepted = -1;
    watch_cycle = 0;
  end

  always @(posedge core_clk) begin
    if (!watch_on) begin
      watch_count <= 0;
      watch_accepted <= -1;
    end else begin
      watch_count <= watch_count + 1;
      if (watch_count == WATCH_CYCLES) begin
        watch_accepted <= u_checker.accepted_total;
        watch_cycle <= u_checker.cycle;
      end
    end
  end

  // Software waits out both synchronisers after a reset before it starts a
  // transfer; one started earlier is ignored or answered ERROR.
  localparam int SETTLE_HCLK = 5;
  int unsigned core_high_hclk;
  int unsigned fabric_high_hclk;
  longint      fabric_fall_cycle;

  initial begin
    fabric_fall_cycle = 0;
    core_high_hclk = 0;
    fabric_high_hclk = 0;
  end

  always @(posedge hclk) begin
    core_high_hclk <= core_rst_n ? core_high_hclk + 1 : 0;
    fabric_high_hclk <= hresetn ? fabric_high_hclk + 1 : 0;
  end

  logic background_active;
  logic background_abort_ok;    // the background transfer may be cut by a reset
  logic last_error;             // the last transfer's response

  // One transfer, with the checks that its register calls for. `expect_error`
  // 0: OKAY, 1: ERROR, 2: either (a reset meets the transfer).
  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     input int expect_error, output logic [31:0] read_data, output logic aborted);
    logic error;
    longint start_cycle;
    longint start_accepted;
    longint start_flight;
    longint start_l2;
    longint waited;
    longint end_cycle;
    string direction;
    int unsigned bound;
    logic watch;
    int unsigned new_credits;
    int unsigned drain_credits;

    direction = "read";
    if (write) begin
      direction = "write";
    end
    if (expect_error == 0) begin
      while (core_high_hclk < SETTLE_HCLK || fabric_high_hclk < SETTLE_HCLK) begin
        @(posedge hclk);
      end
    end
    bound = is_action(address) && write ? 200000 : PLAIN_WAIT;
    start_cycle = u_checker.cycle;
    start_flight = u_checker.in_flight();
    start_l2 = u_checker.l2_requests;
    start_accepted = -1;
    watch = write && is_action(address);
    // The drain before an action runs on the credit count already in force.
    drain_credits = credit_limit;
    if (write && address == CREDITS) begin
      new_credits = credit_value(data);
      if (new_credits > credit_limit) begin
        credit_limit = new_credits;
      end
    end

    watch_on = watch;
    u_ahb.transfer(write, address, data, bound, read_data, error, aborted);
    watch_on = 1'b0;
    start_accepted = watch_accepted;

    last_error = error;
    if (!aborted && expect_error == 0 && error) begin
      fail($sformatf("AHB %s at 0x%03h answered ERROR", direction, address));
    end
    if (!aborted && expect_error == 1 && !error) begin
      fail($sformatf("AHB %s at 0x%03h answered OKAY during core reset", direction, address));
    end
    // The response needs up to RESPONSE_HCLK hclk cycles to cross after the
    // action has acted, and a transfer cut by hresetn is cancelled within
    // three cycles of its fall.
    end_cycle = u_checker.cycle - longint'(RESPONSE_HCLK * hclk_period_ps / core_period_ps) - 2;
    if (aborted && fabric_fall_cycle < end_cycle) begin
      end_cycle = fabric_fall_cycle;
    end
    if (watch && start_accepted >= 0 && end_cycle > watch_cycle && u_checker.cycle - end_cycle < 60) begin
      if (u_checker.accepted_before(end_cycle) != start_accepted) begin
        fail($sformatf("request accepted while the action at 0x%03h was pending", address));
      end
    end
    if (watch && !aborted) begin
      waited = u_checker.cycle - start_cycle;
      if (waited > action_bound(start_flight, u_checker.l2_requests - start_l2, drain_credits)) begin
        fail($sformatf("action at 0x%03h waited %0d core cycles, more than one drain (%0d in flight, %0d L2 requests meanwhile, %0d credits)",
                       address, waited, start_flight, u_checker.l2_requests - start_l2, drain_credits));
      end
    end
    if (write && address == CREDITS && !aborted && !error) begin
      credit_limit = credit_value(data);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic aborted;
    ahb(1'b1, address, data, 0, unused, aborted);
    if (aborted) begin
      fail($sformatf("AHB write at 0x%03h did not finish", address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic aborted;
    ahb(1'b0, address, 32'h0, 0, data, aborted);
    if (aborted) begin
      fail($sformatf("AHB read at 0x%03h did not finish", address));
    end
  endtask

  task automatic write_background(input logic [11:0] address, input logic [31:0] data);
    background_active = 1'b1;
    fork
      begin
        logic [31:0] unused;
        logic aborted;
        ahb(1'b1, address, data, 0, unused, aborted);
        if (aborted && !background_abort_ok) begin
          fail($sformatf("background AHB write at 0x%03h did not finish", address));
        end
        background_active = 1'b0;
      end
    join_none
    // Let the transfer take the bus before the program goes on.
    wait (ahb_busy);
  endtask

  // RESETS
  int unsigned minimum_reset_ps;

  task automatic wait_l2_idle();
    while (outstanding_lines != 0 || owed_credits != 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic after_core_reset();
    credit_limit = 8;
    if (outstanding_lines != 0 || owed_credits != 0) begin
      fail("the L2 still owed fills or credits when core_rst_n rose");
    end
  endtask

  // The source sees flush at one clock edge; it changes away from the edges.
  task automatic pulse_flush();
    #0.1;
    flush = 1'b1;
    @(posedge core_clk);
    #0.1;
    flush = 1'b0;
  endtask

  // Pulls core_rst_n low for `low_ps`; the source drops its queue once the reset has acted.
  task automatic pulse_core_reset(input int unsigned low_ps);
    realtime fall;
    realtime remaining;
    logic [31:0] ignored;
    logic aborted;
    #(real'($urandom % core_period_ps) / 1000.0);
    core_rst_n = 1'b0;
    fall = $realtime;
    fork
      begin
        core_cycles(5);
        pulse_flush();
      end
    join_none

    // A long reset also shows that the slave answers ERROR meanwhile.
    if (low_ps > 200000) begin
      core_cycles(40);
      ahb(1'b0, CTRL, 32'h0, 1, ignored, aborted);
    end
    remaining = real'(low_ps) / 1000.0 - ($realtime - fall);
    if (remaining > 0) begin
      #(remaining);
    end
    after_core_reset();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input int unsigned low_ps);
    #(real'($urandom % hclk_period_ps) / 1000.0);
    hresetn = 1'b0;
    fabric_fall_cycle = u_checker.cycle;
    #(real'(low_ps) / 1000.0);
    hresetn = 1'b1;
  endtask

  // Both resets; hresetn falls `offset_ps` after core_rst_n (before it when
  // negative) and stays low `extra_ps` longer than the minimum.
  task automatic pulse_both_resets(input int offset_ps, input int unsigned extra_ps);
    int when [4];
    int order [4];
    int now_ps;
    int swap;
    when[0] = offset_ps < 0 ? -offset_ps : 0;
    when[1] = when[0] + int'(minimum_reset_ps);
    when[2] = offset_ps < 0 ? 0 : offset_ps;
    when[3] = when[2] + int'(minimum_reset_ps + extra_ps);
    for (int i = 0; i < 4; i++) begin
      order[i] = i;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 3 - i; j++) begin
        if (when[order[j]] > when[order[j + 1]]) begin
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
      end
    end
    fork
      begin
        #(real'(when[0]) / 1000.0);
        core_cycles(5);
        pulse_flush();
      end
    join_none
    now_ps = 0;
    for (int i = 0; i < 4; i++) begin
      #(real'(when[order[i]] - now_ps) / 1000.0);
      now_ps = when[order[i]];
      case (order[i])
        0: core_rst_n = 1'b0;
        1: begin
          after_core_reset();
          core_rst_n = 1'b1;
        end
        2: begin
          hresetn = 1'b0;
          fabric_fall_cycle = u_checker.cycle;
        end
        default: hresetn = 1'b1;
      endcase
    end
  endtask

  // An AHB write of RATE_ADDR is cut by a reset `hclk_cycle` cycles into it.
  task automatic reset_in_transfer(input logic [31:0] a, input logic [31:0] b);
    logic early_aborted;
    logic early_error;
    logic [1:0] which;
    int unsigned hclk_cycle;
    logic [31:0] value;
    which = a[31:30];
    hclk_cycle = a[7:0];
    background_abort_ok = 1'b1;
    background_active = 1'b1;
    fork
      begin
        logic [31:0] unused;
        logic aborted;
        ahb(1'b1, RATE_ADDR, {24'd0, b[7:0]}, 2, unused, aborted);
        background_active = 1'b0;
      end
    join_none
    wait (ahb_busy);
    repeat (hclk_cycle) begin
      @(posedge hclk);
    end
    case (which)
      2'd1: pulse_core_reset(minimum_reset_ps);
      2'd2: pulse_fabric_reset(minimum_reset_ps);
      default: pulse_both_resets(0, 0);
    endcase
    wait (!background_active);
    background_abort_ok = 1'b0;

    // A second write starts in the first hclk cycle after the reset ends,
    // while the synchronisers may still hold the slave: it is answered
    // ERROR after a core reset, or ignored after a fabric reset, or done.
    @(posedge hclk);
    ahb(1'b1, RATE_ADDR, {24'd0, b[23:16]}, 2, value, early_aborted);
    early_error = last_error;
    if (early_aborted) begin
      fail("AHB write in the first cycle after a reset did not finish");
    end

    // Each write ran once or not at all; a core reset clears RATE_ADDR.
    read_register(RATE_ADDR, value);
    if (which[0] && early_error && value != 0) begin
      fail($sformatf("RATE_ADDR reads %0d after a core reset", value));
    end
    if (which[0] && !early_error && value != b[23:16]) begin
      fail($sformatf("RATE_ADDR reads %0d after a core reset and a write of %0d", value, b[23:16]));
    end
    if (!which[0] && value != b[15:8] && value != b[7:0] && value != b[23:16]) begin
      fail($sformatf("RATE_ADDR reads %0d after a fabric reset, not %0d, %0d or %0d",
                     value, b[15:8], b[7:0], b[23:16]));
    end
  endtask

  // AHB TRANSFERS AROUND A RESET
  // These tests drive the bus themselves, so that a transfer starts in a
  // chosen hclk cycle after a reset edge, and judge each response against
  // the register's value. Each reset is held for its minimum length with
  // the unit idle. A transfer under test that waits more than EDGE_BOUND
  // hclk cycles in one phase has hung; a transfer that sets up or checks a
  // case, an action included, may wait SETUP_BOUND.
  localparam int EDGE_BOUND = 64;
  localparam int SETUP_BOUND = 256;
  localparam int ERROR_EDGES = 3;      // edges after core_rst_n rises at which the slave may still see it low
  localparam int SETTLE_EDGES = 8;     // edges of each clock after a reset before a checking transfer
  localparam logic [31:0] WEIGHTS_RESET = 32'h0000_1111;
  localparam logic [11:0] MARK = 12'h03C;                // DESC_STAGE7
  localparam logic [31:0] MARK_VALUE = 32'hA5C3_3C5A;
  int unsigned edge_transfers;
  int unsigned edge_errors;
  int unsigned edge_failures;

  initial begin
    edge_transfers = 0;
    edge_errors = 0;
    edge_failures = 0;
  end

  function automatic string choose(input bit first, input string if_set, input string if_clear);
    if (first) begin
      return if_set;
    end
    return if_clear;
  endfunction

  function automatic string response_name(input logic error);
    return choose(error, "ERROR", "OKAY");
  endfunction

  function automatic string clocks_name();
    return $sformatf("core_clk %0d ps, hclk %0d ps", core_period_ps, hclk_period_ps);
  endfunction

  // The hclk edge at `edge_time` counted from `rise`: 1 is the first edge after it.
  function automatic int edge_after(input realtime edge_time, input realtime rise);
    return int'($ceil((edge_time - rise) * 1000.0 / real'(hclk_period_ps) - 0.0001));
  endfunction

  function automatic void edge_fail(input string message);
    edge_failures++;
    fail(message);
  endfunction

  // New periods take effect from the next half cycle of each clock. The bus
  // and the L2 are idle.
  task automatic set_clocks(input int core_ps, input int hclk_ps);
    core_period_ps = core_ps;
    hclk_period_ps = hclk_ps;
    minimum_reset_ps = 4 * ((core_ps > hclk_ps) ? core_ps : hclk_ps);
    repeat (2) @(posedge core_clk);
    repeat (2) @(posedge hclk);
  endtask

  // Each case starts, and each checking transfer is driven, once both
  // synchronisers of both resets have settled.
  task automatic settle();
    repeat (SETTLE_EDGES) @(posedge hclk);
    repeat (SETTLE_EDGES) @(posedge core_clk);
  endtask

  // One reset port low for the minimum length, from `phase_ps` after an
  // hclk edge. It also rises `phase_ps` after an edge when that length is
  // a whole number of hclk cycles.
  task automatic pulse_port(input bit core, input int unsigned phase_ps, output realtime rise);
    @(posedge hclk);
    #(real'(phase_ps) / 1000.0);
    if (core) begin
      core_rst_n = 1'b0;
    end else begin
      hresetn = 1'b0;
      fabric_fall_cycle = u_checker.cycle;
    end
    #(real'(minimum_reset_ps) / 1000.0);
    if (core) begin
      after_core_reset();
      core_rst_n = 1'b1;
    end else begin
      hresetn = 1'b1;
    end
    rise = $realtime;
  endtask

  // After a hang both resets, long enough for a busy unit, clear the slave
  // so that the next case starts clean.
  task automatic recover();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    fabric_fall_cycle = u_checker.cycle;
    core_cycles(512);
    after_core_reset();
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    settle();
  endtask

  // A transfer that sets up or checks a case; it ends OKAY.
  task automatic case_transfer(input string where, input logic write, input logic [11:0] address,
                               input logic [31:0] data, output logic [31:0] value, output bit ok);
    logic error;
    logic aborted;
    u_ahb.case_name = where;
    u_ahb.transfer(write, address, data, SETUP_BOUND, value, error, aborted);
    u_ahb.case_name = "";
    ok = !aborted && !error;
    if (aborted) begin
      edge_fail($sformatf("%s: %s at 0x%03h had no response within %0d hclk cycles",
                          where, choose(write, "write", "read"), address, SETUP_BOUND));
      recover();
    end else if (error) begin
      edge_fail($sformatf("%s: %s at 0x%03h answered ERROR", where, choose(write, "write", "read"), address));
    end
  endtask

  // `address` set to `value` and read back, and then MARK_VALUE written to
  // DESC_STAGE7 and read, so that a slave that answers without a transfer
  // shows MARK_VALUE from hrdata and no value under test.
  task automatic preset(input string where, input logic [11:0] address, input logic [31:0] value, output bit ok);
    logic [31:0] data;
    case_transfer(where, 1'b1, address, value, data, ok);
    if (ok) begin
      case_transfer(where, 1'b0, address, 32'h0, data, ok);
    end
    if (ok && data != value) begin
      edge_fail($sformatf("%s: register 0x%03h reads %08h after a write of %08h, before the reset", where, address, data, value));
      ok = 0;
    end
    if (ok) begin
      case_transfer(where, 1'b1, MARK, MARK_VALUE, data, ok);
    end
    if (ok) begin
      case_transfer(where, 1'b0, MARK, 32'h0, data, ok);
    end
    if (ok && data != MARK_VALUE) begin
      edge_fail($sformatf("%s: DESC_STAGE7 reads %08h after a write of %08h, before the reset", where, data, MARK_VALUE));
      ok = 0;
    end
  endtask

  // TEST first_write
  // CTRL holds 0. hresetn rises `phase_ps` after an hclk edge, and at the
  // first edge after the rise the master drives a write of 1 to CTRL. The
  // write ends OKAY and acts.
  task automatic first_write(input int unsigned phase_ps);
    realtime rise;
    logic [31:0] unused;
    logic [31:0] value;
    logic error;
    logic aborted;
    bit ok;
    string where;

    settle();
    where = $sformatf("first_write (%s, hresetn rising %0d ps after an hclk edge, k 1)", clocks_name(), phase_ps);
    preset(where, CTRL, 32'h0, ok);
    if (!ok) begin
      return;
    end
    pulse_port(1'b0, phase_ps, rise);
    u_ahb.case_name = where;
    u_ahb.transfer(1'b1, CTRL, 32'h1, EDGE_BOUND, unused, error, aborted);
    u_ahb.case_name = "";
    where = $sformatf("%s: hresetn rose at %0.3f ns; write of 1 to CTRL sampled at edge %0d (%0.3f ns), ended at edge %0d (%0.3f ns)",
                      where, rise, edge_after(u_ahb.sampled_at[0], rise), u_ahb.sampled_at[0],
                      edge_after(u_ahb.ended_at[0], rise), u_ahb.ended_at[0]);
    edge_transfers++;
    if (aborted) begin
      edge_fail($sformatf("%s: no response within %0d hclk cycles", where, EDGE_BOUND));
      recover();
      return;
    end
    if (error) begin
      edge_errors++;
      edge_fail({where, ": ERROR response"});
    end
    settle();
    case_transfer(where, 1'b0, CTRL, 32'h0, value, ok);
    if (ok && value != 32'h1) begin
      edge_fail($sformatf("%s: %s response, and CTRL then reads %0d, so the write was lost", where, response_name(error), value));
    end else if (ok) begin
      $display("%s: %s, CTRL reads 1", where, response_name(error));
    end
  endtask

  // TEST reset_pair
  // Two transfers go back to back, and core_rst_n falls `offset_ps` after
  // the hclk edge before the first address phase is driven; it is held for
  // its minimum length. The pair is one of:
  //   kind 0: a write of `value` to DESC_STAGE0, then a read of it
  //   kind 1: the read, then the write
  //   kind 2: a read of WEIGHTS, then a read of CTRL
  // DESC_STAGE0 holds ~value before the pair, WEIGHTS a value other than
  // its reset value, and CTRL 0, so that every read shows from which time
  // its word came.
  //
  // A transfer ends within EDGE_BOUND hclk cycles. It may end with a
  // two-cycle ERROR only if it was in flight when core_rst_n fell or later,
  // and its address phase was sampled before the fourth edge after the rise.
  // An OKAY read sampled before the rise returns the value that the earlier
  // transfers left: `value` after an OKAY write, the old value or `value`
  // after an ERROR write, which may have acted before the reset. An OKAY
  // read sampled after the rise, and a checking read of each register after
  // the pair, returns the reset value, or `value` if an OKAY write was
  // sampled after the rise.
  task automatic reset_pair(input int kind, input int unsigned offset_ps, input logic [31:0] value);
    logic [11:0] address [2];       // of each register, which transfer i reaches as register[i]
    logic [31:0] old_value [2];
    logic [31:0] reset_value [2];
    bit          before_old [2];    // values an OKAY read sampled before the rise may return
    bit          before_new [2];
    bit          after_new [2];     // a write sampled after the rise has acted
    int          register [2];
    logic [1:0]  write;
    logic [31:0] read_data [2];
    logic [1:0]  error;
    logic [1:0]  hung;
    realtime     sampled_at [2];
    realtime     ended_at [2];
    realtime     fall;
    realtime     rise;
    logic [31:0] check;
    logic [31:0] expected;
    bit          early;
    bit          ok;
    string       where;
    string       what;

    settle();
    where = $sformatf("reset_pair (%s, %s, core_rst_n falling %0d ps after the start)", clocks_name(),
                      choose(kind == 2, "read of WEIGHTS then read of CTRL",
                             choose(kind == 1, "read then write of DESC_STAGE0", "write then read of DESC_STAGE0")),
                      offset_ps);
    if (kind == 2) begin
      address[0] = WEIGHTS;
      address[1] = CTRL;
      old_value[0] = 32'h0000_0000;
      for (int nibble = 0; nibble < 4; nibble++) begin
        old_value[0][4 * nibble +: 4] = 4'(2 + value[4 * nibble +: 4] % 14);
      end
      old_value[1] = 32'h0;
      reset_value[0] = WEIGHTS_RESET;
      reset_value[1] = 32'h1;
      register[0] = 0;
      register[1] = 1;
      write = 2'b00;
    end else begin
      address[0] = DESC_STAGE0;
      address[1] = DESC_STAGE0;
      old_value[0] = ~value;
      old_value[1] = ~value;
      reset_value[0] = 32'h0;
      reset_value[1] = 32'h0;
      register[0] = 0;
      register[1] = 0;
      write = kind == 1 ? 2'b10 : 2'b01;
    end
    for (int r = 0; r < 2; r++) begin
      before_old[r] = 1'b1;
      before_new[r] = 1'b0;
      after_new[r] = 1'b0;
    end
    preset(where, address[0], old_value[0], ok);
    if (ok && kind == 2) begin
      preset(where, address[1], old_value[1], ok);
    end
    if (!ok) begin
      return;
    end

    @(posedge hclk);
    fork
      begin
        #(real'(offset_ps) / 1000.0);
        core_rst_n = 1'b0;
        fall = $realtime;
        #(real'(minimum_reset_ps) / 1000.0);
        after_core_reset();
        core_rst_n = 1'b1;
        rise = $realtime;
      end
      begin
        u_ahb.transfer_pair(write, address[register[0]], address[register[1]], value, value, EDGE_BOUND,
                            read_data[0], read_data[1], error, hung);
      end
    join
    for (int i = 0; i < 2; i++) begin
      sampled_at[i] = u_ahb.sampled_at[i];
      ended_at[i] = u_ahb.ended_at[i];
    end

    where = $sformatf("%s: core_rst_n low from %0.3f to %0.3f ns", where, fall, rise);
    for (int i = 0; i < 2; i++) begin
      int r;
      r = register[i];
      edge_transfers++;
      early = sampled_at[i] < rise;
      what = $sformatf("%s; %s %0d of the pair, at 0x%03h, sampled at %0.3f ns (edge %0d after the rise), ended at %0.3f ns",
                       where, choose(write[i], "write", "read"), i + 1, address[r], sampled_at[i],
                       edge_after(sampled_at[i], rise), ended_at[i]);
      if (hung[i]) begin
        edge_fail($sformatf("%s: no response within %0d hclk cycles (hreadyout %b, hresp %b at %0.3f ns)",
                            what, EDGE_BOUND, hreadyout, hresp, $realtime));
        recover();
        return;
      end
      if (error[i]) begin
        edge_errors++;
        if (ended_at[i] < fall || edge_after(sampled_at[i], rise) > ERROR_EDGES) begin
          edge_fail({what, ": ERROR response outside the reset"});
        end
        if (!u_ahb.error_shape_ok[i]) begin
          edge_fail({what, ": ERROR response not two cycles long"});
        end
      end
      if (!write[i] && !error[i]) begin
        if (early && !(before_old[r] && read_data[i] == old_value[r] || before_new[r] && read_data[i] == value)) begin
          edge_fail($sformatf("%s: OKAY with %08h, expected %s", what, read_data[i],
                              choose(before_new[r],
                                     choose(before_old[r], $sformatf("%08h or %08h", old_value[r], value), $sformatf("%08h", value)),
                                     $sformatf("%08h", old_value[r]))));
        end
        expected = after_new[r] ? value : reset_value[r];
        if (!early && read_data[i] != expected) begin
          edge_fail($sformatf("%s: OKAY with %08h, expected %08h", what, read_data[i], expected));
        end
      end
      if (write[i] && early) begin
        before_old[r] = error[i];
        before_new[r] = 1'b1;
      end
      if (write[i] && !early && !error[i]) begin
        after_new[r] = 1'b1;
      end
    end

    settle();
    for (int r = 0; r < (kind == 2 ? 2 : 1); r++) begin
      case_transfer(where, 1'b0, address[r], 32'h0, check, ok);
      expected = after_new[r] ? value : reset_value[r];
      if (ok && check != expected) begin
        edge_fail($sformatf("%s: register 0x%03h reads %08h after the reset, expected %08h (responses %s, %s)",
                            where, address[r], check, expected, response_name(error[0]), response_name(error[1])));
      end
    end
    if ($test$plusargs("trace")) begin
      $display("%s; sampled at %0.3f and %0.3f ns, ended at %0.3f and %0.3f ns: %s, %s", where,
               sampled_at[0], sampled_at[1], ended_at[0], ended_at[1], response_name(error[0]), response_name(error[1]));
    end
  endtask

  // TEST reset_edges
  // One reset port rises `phase_ps` after an hclk edge, after `idle`
  // further hclk cycles of idle bus, and the master drives one transfer at
  // the k-th edge after the rise: a read of WEIGHTS, or a write to
  // DESC_STAGE0 checked by a read after the reset. After hresetn each
  // transfer ends OKAY and acts. After core_rst_n a transfer sampled at one
  // of the first ERROR_EDGES edges may end with a two-cycle ERROR and no
  // effect; a later one ends OKAY and acts.
  task automatic reset_edge(input bit core, input bit read, input int k, input int unsigned phase_ps,
                            input int unsigned idle);
    realtime rise;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic error;
    logic aborted;
    int sampled;
    bit ok;
    string where;

    settle();
    phase_ps = phase_ps % hclk_period_ps;
    where = $sformatf("reset_edges (%s, %s rising %0d ps after an hclk edge, k %0d, %s)",
                      clocks_name(), choose(core, "core_rst_n", "hresetn"), phase_ps, k,
                      choose(read, "read of WEIGHTS", "write to DESC_STAGE0"));
    if (read) begin
      old_value = 32'h0;
      for (int nibble = 0; nibble < 4; nibble++) begin
        old_value[4 * nibble +: 4] = 4'(2 + $urandom % 14);
      end
      preset(where, WEIGHTS, old_value, ok);
    end else begin
      old_value = $urandom;
      preset(where, DESC_STAGE0, old_value, ok);
    end
    if (!ok) begin
      return;
    end
    data = $urandom;
    if (data == old_value || data == 32'h0) begin
      data = old_value ^ 32'h8000_0001;
    end

    repeat (idle) @(posedge hclk);
    pulse_port(core, phase_ps, rise);
    repeat (k - 1) @(posedge hclk);
    u_ahb.case_name = where;
    u_ahb.transfer(!read, read ? WEIGHTS : DESC_STAGE0, data, EDGE_BOUND, value, error, aborted);
    u_ahb.case_name = "";
    edge_transfers++;
    sampled = edge_after(u_ahb.sampled_at[0], rise);
    where = $sformatf("%s: rose at %0.3f ns; sampled at edge %0d, ended at edge %0d",
                      where, rise, sampled, edge_after(u_ahb.ended_at[0], rise));
    if (aborted) begin
      edge_fail($sformatf("%s: no response within %0d hclk cycles (hreadyout %b, hresp %b at %0.3f ns)",
                          where, EDGE_BOUND, hreadyout, hresp, $realtime));
      recover();
      return;
    end
    if (error) begin
      edge_errors++;
      if (!core || sampled > ERROR_EDGES) begin
        edge_fail({where, ": ERROR response"});
      end
      if (!u_ahb.error_shape_ok[0]) begin
        edge_fail({where, ": ERROR response not two cycles long"});
      end
    end
    if (read && !error) begin
      expected = core ? WEIGHTS_RESET : old_value;
      if (value != expected) begin
        edge_fail($sformatf("%s: OKAY with %08h, expected %08h", where, value, expected));
      end
    end
    if (!read) begin
      expected = error ? (core ? 32'h0 : old_value) : data;
      settle();
      case_transfer(where, 1'b0, DESC_STAGE0, 32'h0, value, ok);
      if (ok && value != expected) begin
        edge_fail($sformatf("%s: %s response, and DESC_STAGE0 then reads %08h, expected %08h",
                            where, response_name(error), value, expected));
      end
    end
    if ($test$plusargs("trace")) begin
      $display("%s: %s", where, response_name(error));
    end
  endtask

  // PROGRAM
  logic [71:0] program_words [PROGRAM_WORDS];
  longint      l2_mark;
  longint      progress_cycle;
  longint      progress_mark;

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%03h reads %08h, expected %08h", address, value, expected));
    end
  endtask

  task automatic check_lookups(input int bank, input logic [31:0] expected);
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] merges;
    read_register(HITS + 12'(16 * bank), hits);
    read_register(HITS + 12'(16 * bank + 4), misses);
    read_register(HITS + 12'(16 * bank + 8), merges);
    if (hits + misses + merges !== expected) begin
      fail($sformatf("bank %0d: HITS %0d + MISSES %0d + MERGES %0d, expected %0d lookups",
                     bank, hits, misses, merges, expected));
    end
  endtask

  // A new span waits until the last one has closed.
  task automatic start_span(input logic [31:0] a, input logic [31:0] b);
    longint start;
    start = u_checker.cycle;
    while (u_checker.span_open() && u_checker.cycle - start < SPAN_WAIT) begin
      @(posedge core_clk);
    end
    if (u_checker.span_open()) begin
      fail($sformatf("span %0d did not close", u_checker.spans_closed));
    end
    u_checker.arm_span(int'(a[15:0]), int'(a[31:16]), b == 32'hFFFF_FFFF ? -1 : longint'(b));
  endtask

  task automatic check_l2_since(input logic [31:0] expected);
    longint seen;
    seen = u_checker.l2_requests - l2_mark;
    if (seen != longint'(expected)) begin
      fail($sformatf("%0d L2 requests since the mark, expected %0d", seen, expected));
    end
  endtask

  task automatic run_operation(input logic [7:0] code, input logic [31:0] a, input logic [31:0] b,
                               output bit done);
    logic [31:0] value;
    done = 0;
    if ($test$plusargs("trace")) begin
      $display("cycle %0d: operation %02h %08h %08h", u_checker.cycle, code, a, b);
    end
    case (code)
      OFFER: u_source.offer(int'(a), int'(b));
      WAIT_ACCEPTED: begin
        @(posedge core_clk);
        while (queued != 0) @(posedge core_clk);
      end
      DRAIN: begin
        @(posedge core_clk);
        while (queued != 0 || u_checker.in_flight() != 0) @(posedge core_clk);
      end
      WRITE: write_register(a[11:0], b);
      WRITE_BACKGROUND: write_background(a[11:0], b);
      JOIN: wait (!background_active);
      READ: check_read(a[11:0], b);
      READ_ANY: read_register(a[11:0], value);
      READ_LOOKUPS: check_lookups(int'(a), b);
      READ_L2_REQUESTS: check_read(L2_REQUESTS, 32'(u_checker.l2_requests));
      STALL: begin
        stall_percent = a;
        stall_burst = b == 0 ? 1 : b;
      end
      L2_LATENCY: begin
        latency_min = a;
        latency_max = b;
      end
      CREDIT_DELAY: begin
        credit_min = a;
        credit_max = b;
      end
      VALID: valid_percent = a;
      WINDOW: begin
        window_first = int'(a);
        window_last = int'(b);
      end
      CORE_RESET: begin
        if (b[0]) begin
          wait_l2_idle();
        end
        pulse_core_reset(a == 0 ? minimum_reset_ps : a);
      end
      FABRIC_RESET: begin
        background_abort_ok = 1'b1;
        pulse_fabric_reset(a == 0 ? minimum_reset_ps : a);
        core_cycles(8);
        background_abort_ok = 1'b0;
      end
      BOTH_RESETS: pulse_both_resets(int'(a), b);
      DELAY: core_cycles(int'(a));
      WAIT_L2_IDLE: wait_l2_idle();
      RESET_IN_TRANSFER: reset_in_transfer(a, b);
      SPAN: start_span(a, b);
      L2_MARK: l2_mark = u_checker.l2_requests;
      L2_SINCE: check_l2_since(a);
      CLOCKS: set_clocks(int'(a), int'(b));
      FIRST_WRITE: first_write(a);
      RESET_PAIR: reset_pair(int'(a[31:30]), int'(a[23:0]), b);
      RESET_EDGE: reset_edge(a[31], a[30], int'(a[7:0]), b[15:0], b[23:16]);
      END: done = 1;
      default: fail($sformatf("unknown program operation %02h", code));
    endcase
  endtask

  initial begin
    string name;
    bit done;
    int pc;
    logic [71:0] word;

    core_rst_n = 1'b0;
    hresetn = 1'b0;
    armed = 1'b0;
    flush = 1'b0;
    valid_percent = 100;
    latency_min = 8;
    latency_max = 40;
    credit_min = 1;
    credit_max = 20;
    credit_limit = 8;
    window_first = -1;
    window_last = -1;
    background_active = 1'b0;
    background_abort_ok = 1'b0;
    l2_mark = 0;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    $readmemh($sformatf("tests/cases/tfu_top_%s.prog", name), program_words);

    // Both resets from the start; outputs are judged once they have acted.
    #2;
    minimum_reset_ps = 4 * ((core_period_ps > hclk_period_ps) ? core_period_ps : hclk_period_ps);
    core_cycles(5);
    @(negedge core_clk);
    armed = 1'b1;
    core_cycles(16);
    #(real'($urandom % core_period_ps) / 1000.0);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    core_cycles(8);

    pc = 0;
    done = 0;
    while (!done) begin
      word = program_words[pc];
      run_operation(word[71:64], word[63:32], word[31:0], done);
      pc++;
    end

    if (u_checker.on_time_beats == 0) begin
      fail("no beat was on time");
    end
    if (u_checker.span_open()) begin
      fail($sformatf("span %0d did not close", u_checker.spans_closed));
    end
    u_checker.close_stall_hold();
    $display("FIGURE cycles %0d", u_checker.cycle);
    $display("FIGURE hit_latency_cycles %0d", u_checker.max_on_time);
    if (window_first >= 0) begin
      if (!u_checker.window_done) begin
        fail("the hit window did not close");
      end
      $display("FIGURE hit_samples_per_cycle %0.4f", u_checker.samples_per_cycle);
    end
    $display("test %s: %0d requests, %0d beats on time, %0d late, %0d L2 requests",
             name, u_checker.accepted_total, u_checker.on_time_beats, u_checker.late_beats, l2_seen);
    if (edge_transfers > 0) begin
      $display("test %s: %0d AHB transfers around a reset, %0d ERROR responses, %0d failed",
               name, edge_transfers, edge_errors, edge_failures);
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  // Fails when no beat is taken and no AHB transfer ends for WATCHDOG_CYCLES.
  always @(posedge core_clk) begin
    if (u_checker.cycle > 1000000) begin
      fail("watchdog: the run is past one million core cycles");
      $finish;
    end
    if (u_checker.taken_total != progress_mark || !ahb_busy && !(queued != 0 || u_checker.in_flight() != 0)) begin
      progress_mark <= u_checker.taken_total;
      progress_cycle <= u_checker.cycle;
    end else if (armed && u_checker.cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles (%0d queued, %0d in flight, AHB %s)",
                     WATCHDOG_CYCLES, queued, u_checker.in_flight(), ahb_busy ? "busy" : "idle"));
      $finish;
    end
  end

  initial begin
    progress_cycle = 0;
    progress_mark = 0;
  end

endmodule
