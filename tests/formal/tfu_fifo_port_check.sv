// Check of the AHB-Lite port across the wrapper FIFOs under two resets.
module tfu_fifo_port_check #(
  parameter RESETS           = 0, // 0: both ports fall again at any time, 1: power-up only,
                                  // 2: only core_rst_n falls again, 3: only hresetn
  parameter LONG_FIRST_RESET = 0, // 1: the first core reset holds for 7 slow-clock edges
  parameter MASTER_SETTLE    = 0, // hclk edges the master waits after hresetn rises
  parameter STRICT           = 0, // 1: the slow clock's period is 2.5 to 3 cycles of
                                  //    the fast one, and each reset is seen low at 4
                                  //    edges of each clock
  parameter CORE_SLOW        = 0, // 1: core_clk is the slow clock and hclk the fast one
  parameter LEMMAS           = 1  // 0: the lemmas are left out, as for the bad inputs
) (
  input        core_rst_port_n,
  input        fabric_rst_port_n,
  input        slow_half_long,

  // AHB-LITE MASTER AND INTERCONNECT
  input        hsel,
  input [11:0] haddr,
  input [1:0]  htrans,
  input        hwrite,
  input [2:0]  hsize,
  input [31:0] hwdata,
  input        hready_other,      // HREADY while no data phase of this slave is open
  input        watch_pick,

  // CORE SIDE
  input [3:0]  bevt_hit,
  input [3:0]  bevt_miss,
  input [3:0]  bevt_merge,
  input        fe_accept,
  input        fe_split,
  input        fill_l2_request,
  input        east_taken,
  input        fe_empty,
  input        fill_credits_home
);

  // CLOCKS
  // One formal step is half a cycle of the fast clock, and the slow clock
  // takes 2 or 3 steps for each half period, chosen afresh each time, so one
  // slow cycle spans 2 to 3 fast cycles. With STRICT two short half periods
  // never follow each other, which keeps the cycle within 2.5 to 3. hclk is
  // the slow clock (the nominal ratio is 2.67), or core_clk with CORE_SLOW.
  reg       fast_clk = 1'b0;
  reg       slow_clk = 1'b0;
  reg [1:0] slow_steps = 2'd0;
  reg       slow_last_short = 1'b0;
  wire      slow_short = !slow_half_long && !(STRICT && slow_last_short);

  always @($global_clock) begin
    fast_clk <= !fast_clk;
    if ((slow_steps == 2'd1 && slow_short) || slow_steps == 2'd2) begin
      slow_clk <= !slow_clk;
      slow_steps <= 2'd0;
      slow_last_short <= slow_steps == 2'd1;
    end else begin
      slow_steps <= slow_steps + 2'd1;
    end
  end

  reg  fast_clk_past = 1'b0;
  reg  slow_clk_past = 1'b0;
  wire fast_rise = fast_clk && !fast_clk_past;
  wire slow_rise = slow_clk && !slow_clk_past;

  always @($global_clock) begin
    fast_clk_past <= fast_clk;
    slow_clk_past <= slow_clk;
  end

  // hclk is the slow clock unless CORE_SLOW swaps them.
  wire core_clk  = CORE_SLOW ? slow_clk : fast_clk;
  wire hclk      = CORE_SLOW ? fast_clk : slow_clk;
  wire core_rise = CORE_SLOW ? slow_rise : fast_rise;
  wire hclk_rise = CORE_SLOW ? fast_rise : slow_rise;

  // RESET PORTS
  // Each port falls at any step and stays low for at least 4 rising edges
  // of each clock. Both are low at the start: each port's past value
  // starts low, so a port high in the first step would be a release after
  // no low edge, which the minimum length below excludes.
  reg       core_port_past = 1'b0;
  reg       fabric_port_past = 1'b0;
  reg [2:0] core_low_fast = 3'd0;
  reg [2:0] core_low_slow = 3'd0;
  reg [2:0] fabric_low_fast = 3'd0;
  reg [2:0] fabric_low_slow = 3'd0;

  function [2:0] count_low(input port_n, input rise, input [2:0] count);
    if (port_n) begin
      count_low = 3'd0;
    end else if (rise && count != 3'd7) begin
      count_low = count + 3'd1;
    end else begin
      count_low = count;
    end
  endfunction

  always @($global_clock) begin
    core_port_past <= core_rst_port_n;
    fabric_port_past <= fabric_rst_port_n;
    core_low_fast <= count_low(core_rst_port_n, fast_rise, core_low_fast);
    core_low_slow <= count_low(core_rst_port_n, slow_rise, core_low_slow);
    fabric_low_fast <= count_low(fabric_rst_port_n, fast_rise, fabric_low_fast);
    fabric_low_slow <= count_low(fabric_rst_port_n, slow_rise, fabric_low_slow);
  end

  // hclk and core_clk edges at which a flop sampled the port low (high):
  // the port's value in the step before each edge.
  reg [2:0] core_low_sampled = 3'd0;
  reg [2:0] core_low_sampled_fast = 3'd0;
  reg [2:0] fabric_low_sampled = 3'd0;
  reg [2:0] fabric_low_sampled_fast = 3'd0;
  reg [2:0] fabric_high_sampled = 3'd0;

  always @($global_clock) begin
    core_low_sampled <= count_low(core_port_past, hclk_rise, core_low_sampled);
    core_low_sampled_fast <= count_low(core_port_past, core_rise, core_low_sampled_fast);
    fabric_low_sampled <= count_low(fabric_port_past, hclk_rise, fabric_low_sampled);
    fabric_low_sampled_fast <= count_low(fabric_port_past, core_rise, fabric_low_sampled_fast);
    fabric_high_sampled <= count_low(!fabric_port_past, hclk_rise, fabric_high_sampled);
  end

  // Minimum lengths. Without STRICT an edge in the step at which the port
  // falls counts, as in the wrapper FIFO check, so a pulse can pass only
  // three edges at which the flops see it low.
  always @* begin
    if (core_rst_port_n && !core_port_past) begin
      if (STRICT) begin
        assume (core_low_sampled_fast >= 3'd4 && core_low_sampled >= 3'd4);
      end else begin
        assume (core_low_fast >= 3'd4 && core_low_slow >= 3'd4);
      end
    end
    if (fabric_rst_port_n && !fabric_port_past) begin
      if (STRICT) begin
        assume (fabric_low_sampled_fast >= 3'd4 && fabric_low_sampled >= 3'd4);
      end else begin
        assume (fabric_low_fast >= 3'd4 && fabric_low_slow >= 3'd4);
      end
    end
  end

  // Which ports may fall again after their first release.
  reg core_released = 1'b0;
  reg fabric_released = 1'b0;

  always @($global_clock) begin
    core_released <= core_released || core_rst_port_n;
    fabric_released <= fabric_released || fabric_rst_port_n;
  end

  always @* begin
    if ((RESETS == 1 || RESETS == 3) && core_released) begin
      assume (core_rst_port_n);
    end
    if ((RESETS == 1 || RESETS == 2) && fabric_released) begin
      assume (fabric_rst_port_n);
    end
  end

  // UNIT UNDER PROOF
  wire        hready;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire        cmd_write;
  wire [1:0]  cmd_write_slot;
  wire        cmd_read;
  wire [1:0]  cmd_read_slot;
  wire        resp_write;
  wire [1:0]  resp_write_slot;
  wire [31:0] resp_write_word;
  wire        resp_read;
  wire [1:0]  resp_read_slot;
  wire [2:0]  slave_state;
  wire        hrdata_bit;
  wire        sync_core_fabric_n;
  wire        sync_core_core_n;
  wire        sync_fabric_fabric_n;
  wire        sync_fabric_core_n;
  wire        fabric_side_rst;
  wire        core_side_rst;
  wire [2:0]  cmd_wr_gray;
  wire [2:0]  cmd_rd_gray;
  wire [2:0]  cmd_wr_gray_at_rd;
  wire [2:0]  cmd_rd_gray_at_wr;
  wire        cmd_wr_run;
  wire        cmd_wr_clear;
  wire        cmd_rd_drain;
  wire        cmd_rd_drain_ends;
  wire [2:0]  resp_wr_gray;
  wire [2:0]  resp_rd_gray;
  wire [2:0]  resp_wr_gray_at_rd;
  wire [2:0]  resp_rd_gray_at_wr;
  wire        resp_wr_run;
  wire        resp_wr_clear;
  wire        resp_rd_drain;
  wire        resp_rd_drain_ends;
  wire [3:0]  resp_word_bits;
  wire        regs_command;
  wire        regs_pending;

  tfu_fifo_port_probe u_probe (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_port_n),
    .hclk              (hclk),
    .hresetn           (fabric_rst_port_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .bevt_hit          (bevt_hit),
    .bevt_miss         (bevt_miss),
    .bevt_merge        (bevt_merge),
    .fe_accept         (fe_accept),
    .fe_split          (fe_split),
    .fill_l2_request   (fill_l2_request),
    .east_taken        (east_taken),
    .fe_empty          (fe_empty),
    .fill_credits_home (fill_credits_home),
    .cmd_write         (cmd_write),
    .cmd_write_slot    (cmd_write_slot),
    .cmd_read          (cmd_read),
    .cmd_read_slot     (cmd_read_slot),
    .resp_write        (resp_write),
    .resp_write_slot   (resp_write_slot),
    .resp_write_word   (resp_write_word),
    .resp_read         (resp_read),
    .resp_read_slot    (resp_read_slot),
    .slave_state          (slave_state),
    .hrdata_bit           (hrdata_bit),
    .sync_core_fabric_n   (sync_core_fabric_n),
    .sync_core_core_n     (sync_core_core_n),
    .sync_fabric_fabric_n (sync_fabric_fabric_n),
    .sync_fabric_core_n   (sync_fabric_core_n),
    .fabric_side_rst      (fabric_side_rst),
    .core_side_rst        (core_side_rst),
    .cmd_wr_gray          (cmd_wr_gray),
    .cmd_rd_gray          (cmd_rd_gray),
    .cmd_wr_gray_at_rd    (cmd_wr_gray_at_rd),
    .cmd_rd_gray_at_wr    (cmd_rd_gray_at_wr),
    .cmd_wr_run           (cmd_wr_run),
    .cmd_wr_clear         (cmd_wr_clear),
    .cmd_rd_drain         (cmd_rd_drain),
    .cmd_rd_drain_ends    (cmd_rd_drain_ends),
    .resp_wr_gray         (resp_wr_gray),
    .resp_rd_gray         (resp_rd_gray),
    .resp_wr_gray_at_rd   (resp_wr_gray_at_rd),
    .resp_rd_gray_at_wr   (resp_rd_gray_at_wr),
    .resp_wr_run          (resp_wr_run),
    .resp_wr_clear        (resp_wr_clear),
    .resp_rd_drain        (resp_rd_drain),
    .resp_rd_drain_ends   (resp_rd_drain_ends),
    .resp_word_bits       (resp_word_bits),
    .regs_command         (regs_command),
    .regs_pending         (regs_pending)
  );

  // ARMED
  // Every flop of the unit starts at any value. Properties are judged from
  // the step at which the first core reset has held its port low for three
  // edges of each clock. The fabric port is low from the start as well.
  reg  armed_seen = 1'b0;
  reg  armed_past = 1'b0;
  wire armed = armed_seen || (core_low_fast >= 3'd3 && core_low_slow >= 3'd3);

  always @($global_clock) begin
    armed_seen <= armed;
    armed_past <= armed;
  end

  initial assume (!core_rst_port_n);

  // With LONG_FIRST_RESET the power-up values are gone before traffic
  // starts, so only resets in mid-traffic remain.
  always @* begin
    if (LONG_FIRST_RESET && !core_released && core_rst_port_n) begin
      assume (core_low_slow >= 3'd7);
    end
  end

  // STEP BEFORE EACH HCLK EDGE
  // Flops take the values of the step before their clock edge, and so does
  // the master when it samples the bus.
  reg        hsel_past = 1'b0;
  reg        transfer_past = 1'b0;
  reg        hwrite_past = 1'b0;
  reg        hready_past = 1'b0;
  reg        hreadyout_past = 1'b0;
  reg        hresp_past = 1'b0;
  reg        hrdata_past = 1'b0;
  reg        watch_pick_past = 1'b0;
  reg        cmd_write_past = 1'b0;
  reg [1:0]  cmd_write_slot_past = 2'd0;
  reg        cmd_read_past = 1'b0;
  reg [1:0]  cmd_read_slot_past = 2'd0;
  reg        resp_write_past = 1'b0;
  reg [1:0]  resp_write_slot_past = 2'd0;
  reg        resp_write_word_past = 1'b0;
  reg        resp_read_past = 1'b0;
  reg [1:0]  resp_read_slot_past = 2'd0;

  always @($global_clock) begin
    hsel_past <= hsel;
    transfer_past <= hsel && htrans[1];
    hwrite_past <= hwrite;
    hready_past <= hready;
    hreadyout_past <= hreadyout;
    hresp_past <= hresp;
    hrdata_past <= hrdata[0];
    watch_pick_past <= watch_pick;
    cmd_write_past <= cmd_write;
    cmd_write_slot_past <= cmd_write_slot;
    cmd_read_past <= cmd_read;
    cmd_read_slot_past <= cmd_read_slot;
    resp_write_past <= resp_write;
    resp_write_slot_past <= resp_write_slot;
    resp_write_word_past <= resp_write_word[0];
    resp_read_past <= resp_read;
    resp_read_slot_past <= resp_read_slot;
  end

  // BUS
  // A data phase of this slave opens at an hclk edge with HREADY high that
  // samples hsel, and closes at the next edge with HREADY high. In it the
  // interconnect returns hreadyout as HREADY. A fabric reset resets the
  // master and the interconnect with it (ARM AMBA 3 AHB-Lite Protocol
  // Specification, section 7.1.2).
  reg phase_open = 1'b0;           // data phase of this slave, any transfer type
  reg phase_transfer = 1'b0;       // of a NONSEQ or SEQ transfer
  reg phase_write = 1'b0;
  reg phase_watched = 1'b0;
  reg phase_core_reset = 1'b0;     // its address phase met the core reset in hclk
  reg phase_error_first = 1'b0;    // the last cycle was the first of an ERROR
  reg watch_used = 1'b0;

  wire phase_start = hclk_rise && fabric_port_past && hready_past;
  wire watch_start = phase_start && transfer_past && watch_pick_past && !watch_used;

  assign hready = phase_open ? hreadyout : hready_other;

  always @($global_clock) begin
    if (hclk_rise && !fabric_port_past) begin
      phase_open <= 1'b0;
      phase_transfer <= 1'b0;
      phase_watched <= 1'b0;
      phase_error_first <= 1'b0;
    end else if (phase_start) begin
      phase_open <= hsel_past;
      phase_transfer <= transfer_past;
      phase_write <= hwrite_past;
      phase_watched <= watch_start;
      phase_core_reset <= core_low_sampled >= 3'd3;
      phase_error_first <= 1'b0;
    end else if (hclk_rise) begin
      phase_error_first <= hresp_past && !hreadyout_past;
    end
    if (watch_start) begin
      watch_used <= 1'b1;
    end
  end

  // The master is in reset while hresetn is low and drives IDLE. It may
  // start a transfer in the first cycle after hresetn rises (ARM AMBA 3
  // AHB-Lite Protocol Specification, section 7.1.2), or MASTER_SETTLE hclk
  // edges later.
  always @* begin
    if (!fabric_rst_port_n || fabric_high_sampled < MASTER_SETTLE) begin
      assume (!(hsel && htrans[1]));
    end
  end

  // RESPONSES
  // Each word of both FIFOs carries a mark: it belongs to the watched
  // transfer. A command gets the mark of the data phase in which the slave
  // writes it, the registers answer with the mark of the last command they
  // took, and the slave's last read of the response FIFO gives its mark.
  // The watched transfer is any one transfer, so the properties cover every
  // transfer.
  // Read data is compared on bit 0 only. The FIFO and the slave move every
  // bit of the word through the same flops, and the registers' word is
  // free, so a wrong word on any bit shows as a wrong bit 0 as well.
  reg [3:0]  command_mark = 4'd0;
  reg        core_mark = 1'b0;
  reg [3:0]  response_mark = 4'd0;
  reg        read_mark = 1'b0;
  reg        answer_bit = 1'b0;

  always @($global_clock) begin
    if (hclk_rise && cmd_write_past) begin
      command_mark[cmd_write_slot_past] <= phase_watched;
    end
    if (core_rise && cmd_read_past) begin
      core_mark <= command_mark[cmd_read_slot_past];
    end
    if (core_rise && resp_write_past) begin
      response_mark[resp_write_slot_past] <= core_mark;
      if (core_mark) begin
        answer_bit <= resp_write_word_past;
      end
    end
    // A read at the edge that opens the watched data phase belongs to the
    // phase before it.
    if (watch_start) begin
      read_mark <= 1'b0;
    end else if (hclk_rise && resp_read_past) begin
      read_mark <= response_mark[resp_read_slot_past];
    end
  end

  // PROPERTIES
  // Judged at each hclk edge on the bus values that the master samples.
  wire judge = hclk_rise && armed_past && fabric_port_past;
  wire phase_ends = phase_open && hreadyout_past;

  always @* if (judge) begin
    // ARM AMBA 3 AHB-Lite Protocol Specification, section 3.2: IDLE and
    // BUSY get a zero wait state OKAY response.
    if (phase_open && !phase_transfer) begin
      idle_zero_wait_okay: assert (hreadyout_past && !hresp_past);
    end

    // Section 5.1.3: ERROR takes two cycles, HREADY low then high.
    if (phase_transfer && hresp_past && hreadyout_past) begin
      error_has_first_cycle: assert (phase_error_first);
    end
    if (phase_transfer && phase_error_first) begin
      error_has_last_cycle: assert (hresp_past && hreadyout_past);
    end

    // OKAY only after the registers answered this transfer, and a read
    // returns their word for it.
    if (phase_watched && phase_ends && !hresp_past) begin
      okay_answered_by_core: assert (read_mark);
      if (!phase_write) begin
        read_data_from_core: assert (hrdata_past == answer_bit);
      end
    end

    // A transfer that starts once the core reset has reached hclk gets
    // ERROR.
    if (phase_transfer && phase_core_reset && phase_ends) begin
      core_reset_error: assert (hresp_past);
    end
  end

  // While the fabric reset holds the slave, hreadyout is high with OKAY.
  // The slave's flops see the reset at the fourth hclk edge at the latest.
  always @* begin
    if (hclk_rise && armed_past && fabric_low_sampled >= 3'd4) begin
      fabric_reset_ready: assert (hreadyout_past && !hresp_past);
    end
  end

  // LEMMAS
  // Invariants of the start-up, the reset synchronisers, the slave, both
  // FIFOs, the registers and the marks. They are assertions like the
  // properties above and are proven with them; with them the whole set is
  // inductive, so that k-induction proves it (run fifo_port3). The
  // registers below only watch the unit and constrain nothing. Design
  // flops take a clock edge in the step in which the clock rises, the
  // watching registers one step later, so lemmas that compare the two are
  // judged in steps without an edge.
  localparam [2:0] IDLE = 3'd0, PUSH = 3'd1, WAIT = 3'd2, ERROR_FIRST = 3'd3, ERROR_LAST = 3'd4;

  wire quiet = !hclk_rise && !core_rise;

  function [2:0] gray_to_binary(input [2:0] gray);
    gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function [1:0] slot_of(input [2:0] gray);
    slot_of = gray_to_binary(gray);
  endfunction

  // Gray steps from one pointer forward to another, modulo 8.
  function [2:0] ahead(input [2:0] from, input [2:0] to);
    ahead = gray_to_binary(to) - gray_to_binary(from);
  endfunction

  // Start-up. Edges of each clock since the start, up to 7. The core port
  // is low from the start until its first release, so its counters follow
  // them.
  reg [2:0] fast_edges = 3'd0;
  reg [2:0] slow_edges = 3'd0;

  always @($global_clock) begin
    if (fast_rise && fast_edges != 3'd7) begin
      fast_edges <= fast_edges + 3'd1;
    end
    if (slow_rise && slow_edges != 3'd7) begin
      slow_edges <= slow_edges + 3'd1;
    end
  end

  wire [2:0] hclk_edges = CORE_SLOW ? fast_edges : slow_edges;

  always @* if (LEMMAS) begin
    lemma_slow_steps: assert (slow_steps != 2'd3);
    if (!core_released) begin
      lemma_first_reset_fast: assert (core_low_fast == fast_edges);
      lemma_first_reset_slow: assert (core_low_slow == slow_edges);
      lemma_first_reset_hclk: assert (core_low_sampled == hclk_edges);
    end else begin
      lemma_first_reset_length: assert (fast_edges >= 3'd4 && slow_edges >= 3'd4);
      lemma_armed_before_release: assert (armed_past);
    end
    if (!core_port_past) begin
      lemma_core_low_counts: assert (core_low_sampled + 3'd1 >= core_low_slow || core_low_sampled == 3'd7);
    end
  end

  // Reset synchronisers. Each output is low once its port was seen low at
  // three edges of its clock, and only while the port is low or was low at
  // one of the last three edges.
  reg [2:0] core_port_at_core = 3'b000;
  reg [2:0] core_port_at_hclk = 3'b000;
  reg [2:0] fabric_port_at_core = 3'b000;
  reg [2:0] fabric_port_at_hclk = 3'b000;

  always @($global_clock) begin
    if (core_rise) begin
      core_port_at_core <= {core_port_at_core[1:0], core_port_past};
      fabric_port_at_core <= {fabric_port_at_core[1:0], fabric_port_past};
    end
    if (hclk_rise) begin
      core_port_at_hclk <= {core_port_at_hclk[1:0], core_port_past};
      fabric_port_at_hclk <= {fabric_port_at_hclk[1:0], fabric_port_past};
    end
  end

  always @* if (LEMMAS) begin
    if (core_low_sampled >= 3'd3) begin
      lemma_sync_core_fabric_low: assert (!sync_core_fabric_n);
    end
    if (core_low_sampled_fast >= 3'd3) begin
      lemma_sync_core_core_low: assert (!sync_core_core_n);
    end
    if (fabric_low_sampled >= 3'd3) begin
      lemma_sync_fabric_fabric_low: assert (!sync_fabric_fabric_n);
    end
    if (fabric_low_sampled_fast >= 3'd3) begin
      lemma_sync_fabric_core_low: assert (!sync_fabric_core_n);
    end
    if (armed_past && quiet) begin
      if (!sync_core_fabric_n) begin
        lemma_sync_core_fabric_port: assert (!core_port_past || core_port_at_hclk != 3'b111);
      end
      if (!sync_core_core_n) begin
        lemma_sync_core_core_port: assert (!core_port_past || core_port_at_core != 3'b111);
      end
      if (!sync_fabric_fabric_n) begin
        lemma_sync_fabric_fabric_port: assert (!fabric_port_past || fabric_port_at_hclk != 3'b111);
      end
      if (!sync_fabric_core_n) begin
        lemma_sync_fabric_core_port: assert (!fabric_port_past || fabric_port_at_core != 3'b111);
      end
    end
  end

  // A reset on its way: a port is low, was low at one of the last three
  // edges of either clock, or a synchroniser still shows it.
  wire core_reset_near = !core_rst_port_n || !core_port_past || core_port_at_core != 3'b111 || core_side_rst;
  wire fabric_reset_near = !fabric_rst_port_n || !fabric_port_past || fabric_port_at_core != 3'b111 ||
                           fabric_port_at_hclk != 3'b111 || !sync_fabric_fabric_n || !sync_fabric_core_n;
  wire reset_near = core_reset_near || fabric_reset_near;

  // Slave. Its flops start at any value. They agree with each other and
  // with the bus from the second edge after it has been reset or has taken
  // an edge in IDLE or ERROR_LAST, whose branch sets all three.
  reg       slave_set = 1'b0;
  reg       slave_sane = 1'b0;
  reg [2:0] slave_state_past = 3'd0;
  reg       slave_core_rst_n_past = 1'b0;
  reg [2:0] slave_core_low = 3'd0; // hclk edges in a row at which the slave saw the core reset
  reg [2:0] slave_seen = 3'd0;     // hclk edges since the slave first saw the core reset, up to 4

  always @($global_clock) begin
    slave_state_past <= slave_state;
    slave_core_rst_n_past <= sync_core_fabric_n;
    if (hclk_rise && (!fabric_port_past || slave_state_past == IDLE || slave_state_past == ERROR_LAST)) begin
      slave_set <= 1'b1;
    end
    if (hclk_rise && slave_set) begin
      slave_sane <= 1'b1;
    end
    if (hclk_rise) begin
      slave_core_low <= count_low(slave_core_rst_n_past, 1'b1, slave_core_low);
    end
    if (hclk_rise && (slave_seen != 3'd0 || !slave_core_rst_n_past) && slave_seen != 3'd4) begin
      slave_seen <= slave_seen + 3'd1;
    end
  end

  always @* if (LEMMAS) begin
    if (hclk_edges >= 3'd4) begin
      lemma_slave_saw_reset: assert ({1'b0, slave_seen} + 4'd3 >= {1'b0, hclk_edges});
    end
    if (!hclk_rise && slave_seen >= 3'd1) begin
      lemma_seen_1: assert (slave_set || slave_state == IDLE || slave_state == ERROR_FIRST ||
                            slave_state == ERROR_LAST);
    end
    if (!hclk_rise && slave_seen >= 3'd2) begin
      lemma_seen_2: assert (slave_set || slave_state == ERROR_LAST);
    end
    if (!hclk_rise && slave_seen >= 3'd3) begin
      lemma_seen_3: assert (slave_set);
    end
    if (!hclk_rise && slave_seen >= 3'd4) begin
      lemma_seen_4: assert (slave_sane);
    end
    if (hclk_edges == 3'd7) begin
      lemma_sane_after_start: assert (slave_sane);
    end
    if (LONG_FIRST_RESET && core_released && slave_core_rst_n_past) begin
      lemma_sane_after_first_reset: assert (slave_sane);
    end
    if (!core_port_past && core_low_sampled >= 3'd4) begin
      lemma_slave_core_low: assert ({1'b0, slave_core_low} + 4'd3 >= {1'b0, core_low_sampled});
    end
    if (!hclk_rise && slave_core_low >= 3'd1) begin
      lemma_slave_in_core_reset: assert (slave_state == IDLE || slave_state == ERROR_FIRST ||
                                         slave_state == ERROR_LAST);
    end
    if (slave_core_low >= 3'd3) begin
      lemma_slave_set: assert (slave_set);
    end
    if (slave_core_low >= 3'd4) begin
      lemma_sane_in_core_reset: assert (slave_sane);
    end
    if (slave_sane && quiet) begin
      lemma_slave_state: assert (slave_state <= ERROR_LAST);
      case (slave_state)
        IDLE:        lemma_idle_outputs: assert (hreadyout && !hresp);
        PUSH, WAIT:  lemma_wait_outputs: assert (!hreadyout && !hresp);
        ERROR_FIRST: lemma_error_first_outputs: assert (!hreadyout && hresp);
        ERROR_LAST:  lemma_error_last_outputs: assert (hreadyout && hresp);
        default: ;
      endcase
      if (slave_state != IDLE) begin
        lemma_busy_in_phase: assert (phase_open && phase_transfer);
      end
      if (phase_open && !phase_transfer) begin
        lemma_idle_phase: assert (slave_state == IDLE);
      end
      if (phase_transfer && phase_core_reset) begin
        lemma_core_reset_phase: assert (slave_state == ERROR_FIRST || slave_state == ERROR_LAST);
      end
      lemma_error_first_flag: assert (phase_error_first == (slave_state == ERROR_LAST));
    end
  end

  // FIFO sides and registers in reset. Edges in a row at which the FIFO
  // sides on each clock were in reset.
  reg [2:0] core_side_low = 3'd0;
  reg [2:0] fabric_side_low = 3'd0;
  reg       core_side_rst_past = 1'b0;
  reg       fabric_side_rst_past = 1'b0;

  always @($global_clock) begin
    core_side_rst_past <= core_side_rst;
    fabric_side_rst_past <= fabric_side_rst;
    if (core_rise) begin
      core_side_low <= count_low(!core_side_rst_past, 1'b1, core_side_low);
    end
    if (hclk_rise) begin
      fabric_side_low <= count_low(!fabric_side_rst_past, 1'b1, fabric_side_low);
    end
  end

  wire regs_busy = regs_command || regs_pending;

  always @* if (LEMMAS && quiet) begin
    if (core_side_low >= 3'd2) begin
      lemma_core_side_reset: assert (!regs_busy && cmd_rd_drain && !resp_wr_run);
    end
    if (fabric_side_low >= 3'd1) begin
      lemma_fabric_side_reset: assert (resp_rd_drain && !cmd_wr_run);
    end
  end

  // FIFOs. Words between the read and the write pointer. A side that runs
  // sees the other side's pointer no further than where it is. The write
  // pointer is cleared only while the read side drains, or when it is
  // already 0, and the drain ends with both pointers at 0 and the write
  // side stopped.
  wire [2:0] cmd_words  = ahead(cmd_rd_gray, cmd_wr_gray);
  wire [2:0] resp_words = ahead(resp_rd_gray, resp_wr_gray);

  always @* if (LEMMAS && core_released) begin
    if (!cmd_rd_drain) begin
      lemma_cmd_words: assert (cmd_words <= 3'd4);
      lemma_cmd_seen_at_rd: assert (ahead(cmd_rd_gray, cmd_wr_gray_at_rd) <= cmd_words);
    end
    if (!resp_rd_drain) begin
      lemma_resp_words: assert (resp_words <= 3'd4);
      lemma_resp_seen_at_rd: assert (ahead(resp_rd_gray, resp_wr_gray_at_rd) <= resp_words);
    end
    if (cmd_wr_run && !cmd_rd_drain) begin
      lemma_cmd_seen_at_wr: assert (ahead(cmd_rd_gray_at_wr, cmd_rd_gray) <=
                                   ahead(cmd_rd_gray_at_wr, cmd_wr_gray));
    end
    if (resp_wr_run && !resp_rd_drain) begin
      lemma_resp_seen_at_wr: assert (ahead(resp_rd_gray_at_wr, resp_rd_gray) <=
                                    ahead(resp_rd_gray_at_wr, resp_wr_gray));
    end
    lemma_cmd_clear_in_drain: assert (!cmd_wr_clear || cmd_rd_drain || cmd_wr_gray == 3'd0);
    lemma_resp_clear_in_drain: assert (!resp_wr_clear || resp_rd_drain || resp_wr_gray == 3'd0);
    if (cmd_rd_drain && cmd_rd_drain_ends) begin
      lemma_cmd_drain_ends_empty: assert (cmd_wr_gray == 3'd0 && cmd_wr_gray_at_rd == 3'd0 && !cmd_wr_run);
    end
    if (resp_rd_drain && resp_rd_drain_ends) begin
      lemma_resp_drain_ends_empty: assert (resp_wr_gray == 3'd0 && resp_wr_gray_at_rd == 3'd0 && !resp_wr_run);
    end
  end

  // Tokens and marks. A token is a word that a running read side can still
  // take, or a command that the registers hold. There is at most one, the
  // one of the transfer that the slave waits for, and in the watched
  // transfer it carries the mark. Outside WAIT there is none, unless a
  // reset on its way drops it.
  wire [2:0] cmd_words_live  = cmd_rd_drain ? 3'd0 : cmd_words;
  wire [2:0] resp_words_live = resp_rd_drain ? 3'd0 : resp_words;
  wire [3:0] tokens = {1'b0, cmd_words_live} + {3'd0, regs_busy} + {1'b0, resp_words_live};

  always @* if (LEMMAS) begin
    lemma_phase_transfer: assert (!phase_transfer || phase_open);
    lemma_phase_watched: assert (!phase_watched || (phase_transfer && watch_used));
    lemma_marks_before_watch: assert (watch_used || (command_mark == 4'd0 && !core_mark &&
                                                     response_mark == 4'd0 && !read_mark));
    if (slave_sane && quiet && core_released) begin
      lemma_at_most_one_token: assert (tokens <= 4'd1);
      if (phase_watched && slave_state == WAIT) begin
        lemma_command_marked: assert (cmd_words_live != 3'd1 || command_mark[slot_of(cmd_rd_gray)]);
        lemma_regs_marked: assert (!regs_busy || core_mark);
        lemma_response_marked: assert (resp_words_live != 3'd1 || response_mark[slot_of(resp_rd_gray)]);
        lemma_response_word: assert (resp_words_live != 3'd1 ||
                                     resp_word_bits[slot_of(resp_rd_gray)] == answer_bit);
      end
      if (slave_state != WAIT && !fabric_reset_near) begin
        lemma_no_response_outside_wait: assert (resp_words_live == 3'd0);
      end
      if (slave_state != WAIT && !reset_near) begin
        lemma_no_token: assert (tokens == 4'd0);
      end
    end
    if (slave_sane && quiet && phase_watched && read_mark) begin
      lemma_read_ends_phase: assert (slave_state == IDLE);
      lemma_read_word: assert (hrdata_bit == answer_bit);
    end
  end

endmodule
