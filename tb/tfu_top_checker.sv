module tfu_top_checker #(
  parameter int RECORDS = 8192,
  parameter int LINES = 32768
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         enable,          // high once the first reset has acted
  // West
  input  logic         req_valid,
  input  logic         req_ready,
  input  int           offer_index,
  // East
  input  logic         tex_valid,
  input  logic [255:0] tex_data,
  input  logic [1:0]   tex_mask,
  input  logic         tex_stall,
  // North
  input  logic         l2_req_valid,
  input  logic [33:0]  l2_req_addr,
  input  logic [7:0]   l2_req_id,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic [7:0]   l2_fill_id,
  // From the program
  input  int unsigned  credit_limit,
  input  int           window_first,
  input  int           window_last,
  // South
  input  logic         hclk,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [31:0]  hwdata,
  input  logic         hreadyout,
  input  logic         hresp,
  input  logic         ahb_busy
);

  localparam int LATENCY = 16;
  localparam int FILL_WINDOW = 16;    // cycles from a line's last fill beat to its texels at the east edge, at most
  localparam int QUIET_CYCLES = 64;   // unstalled cycles with no L2 request outstanding before hits must be on time
  localparam int RESET_ACTED = 5;     // edges after core_rst_n falls by which the outputs are cleared
  localparam int RESET_EARLIEST = 2;  // edges after core_rst_n falls from which the reset may have acted
  localparam int RELEASE_READY = 6;   // edges after core_rst_n rises with req_ready still low
  localparam int AHB_SETTLE = 8;      // core cycles after an AHB transfer before acceptance is judged
  localparam int AFTER_STALL = 24;    // cycles after tex_stall falls that count as after a stall
  localparam int SPLIT_SETTLE = 4;    // cycles after a request that may split leaves, before acceptance is judged
  localparam int STALL_DRAIN = 8;     // tex_stall cycles after which S0 to S4 hold no request from before the stall
  localparam int SPLIT_JUDGED_MIN = 30;  // cycles the stall run must judge with split requests in flight

  // CASE DATA
  // A record holds the request [129:0], its beat [385:130] and mask
  // [387:386], and its first line [403:388] and line count [407:404] in
  // `lines`, whose entries are {bank, line address}.
  logic [407:0] records [RECORDS];
  logic [35:0]  lines [LINES];

  // IN-FLIGHT REQUESTS
  typedef struct {
    int              index;
    longint          accepted;
    longint          key;        // acceptance cycle less stalled cycles before A - 2
    bit              evaluated;  // its due cycle has passed
    bit              late;
    longint          late_cycle;
    bit              late_ok;
    bit              quiet;
    bit              cause_pending;  // late, and no L2 line of it or ahead of it seen yet
    bit              in_span;
    bit              may_split;  // may raise the early split flag at some mip
  } flight_t;

  flight_t flight[$];

  // L2 lines seen at the north edge
  typedef struct {
    logic [1:0]  bank;
    logic [33:0] addr;
    longint      complete;       // cycle of its second beat, or -1 while outstanding
  } l2_line_t;

  l2_line_t    recent[$];
  logic        id_outstanding [256];
  logic [33:0] id_addr [256];
  int          id_beats [256];

  // COUNTS
  longint      cycle;
  longint      stalled;          // stalled cycles before this one
  longint      stalled_1;
  longint      stalled_2;
  int unsigned reset_low;
  int unsigned since_release;
  int unsigned owed;
  int unsigned quiet;
  longint      accepted_total;
  longint      taken_total;
  longint      l2_requests;
  int          max_on_time;
  int          on_time_beats;
  int          late_beats;
  longint      accepted_at [64];
  // Throughput window
  longint      window_start;
  longint      window_samples;
  real         samples_per_cycle;
  bit          window_done;
  // Hit span: acceptance cycles and E - A - S of an all-hit stretch
  bit          span_armed;
  bit          span_started;
  bit          span_ended;
  int          span_first;
  int          span_last;
  longint      span_expected;    // cycles from the first acceptance to the last, -1 when not checked
  longint      span_accept_first;
  longint      span_accept_last;
  int          span_requests;
  int          span_beats_left;
  int          span_latency_min;
  int          span_latency_max;
  int          spans_closed;
  // Acceptance through a stall
  logic [3:0]  width_bound [64];  // largest log2_width a slot may hold
  logic [3:0]  height_bound [64];
  logic        slot_known [64];
  logic [3:0]  stage_width;       // largest log2_width written to DESC_STAGE1
  logic [3:0]  stage_height;
  logic        write_phase;
  logic [11:0] write_address;
  logic [2:0]  stall_history;    // tex_stall one, two and three cycles back
  int unsigned ahb_idle;
  int unsigned since_stall;
  longint      split_seen;        // last cycle with a request in flight that may split
  longint      hold_judged;
  longint      hold_judged_after_stall;
  // Acceptance after a stall, with split requests in flight
  int unsigned stall_length;     // cycles of the tex_stall burst in progress
  int unsigned drain_stall;      // length of the burst that opened the window
  bit          drain_open;
  bit          drain_counted;    // the window has judged a cycle
  longint      drain_last;       // last cycle the window judges
  longint      split_accepted;   // last acceptance of a request that may split
  longint      split_judged;
  longint      split_windows;    // windows that judged a cycle
  // Output hold under stall
  logic        held_valid;
  logic [255:0] held_data;
  logic [1:0]  held_mask;

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh($sformatf("tests/cases/tfu_top_%s.req", test_name), records);
    $readmemh($sformatf("tests/cases/tfu_top_%s.lines", test_name), lines);
    cycle = 0;
    stalled = 0;
    stalled_1 = 0;
    stalled_2 = 0;
    reset_low = 0;
    since_release = 0;
    owed = 0;
    quiet = 0;
    accepted_total = 0;
    taken_total = 0;
    l2_requests = 0;
    max_on_time = 0;
    on_time_beats = 0;
    late_beats = 0;
    window_start = -1;
    window_samples = 0;
    samples_per_cycle = 0.0;
    window_done = 0;
    span_armed = 0;
    span_started = 0;
    span_ended = 0;
    spans_closed = 0;
    held_valid = 0;
    held_data = '0;
    held_mask = '0;
    stall_history = '0;
    stage_width = '0;
    stage_height = '0;
    write_phase = 0;
    write_address = '0;
    for (int i = 0; i < 64; i++) begin
      width_bound[i] = 4'd12;
      height_bound[i] = 4'd12;
      slot_known[i] = 0;
    end
    ahb_idle = 0;
    since_stall = AFTER_STALL + 1;
    split_seen = -SPLIT_SETTLE - 1;
    hold_judged = 0;
    hold_judged_after_stall = 0;
    stall_length = 0;
    drain_stall = 0;
    drain_open = 0;
    drain_counted = 0;
    drain_last = 0;
    split_accepted = -1;
    split_judged = 0;
    split_windows = 0;
    for (int i = 0; i < 64; i++) begin
      accepted_at[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      id_outstanding[i] = 0;
      id_addr[i] = '0;
      id_beats[i] = 0;
    end
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  function automatic int in_flight();
    return flight.size();
  endfunction

  // Requests accepted before cycle `when`, for a recent cycle.
  function automatic longint accepted_before(input longint when);
    return accepted_at[when % 64];
  endfunction

  // HIT SPAN
  // A span runs from the first acceptance of record `first` after it is
  // armed to the next acceptance of record `last`. Every beat in it must be
  // on time, and with `expected` >= 0 the acceptances must take exactly that
  // many cycles.
  function automatic void arm_span(input int first, input int last, input longint expected);
    span_armed = 1;
    span_started = 0;
    span_ended = 0;
    span_first = first;
    span_last = last;
    span_expected = expected;
    span_requests = 0;
    span_beats_left = 0;
    span_latency_min = 1 << 30;
    span_latency_max = 0;
  endfunction

  function automatic bit span_open();
    return span_armed;
  endfunction

  function automatic bit span_accept(input int index);
    if (!span_armed || span_ended) begin
      return 0;
    end
    if (!span_started && index == span_first) begin
      span_started = 1;
      span_accept_first = cycle;
    end
    if (!span_started) begin
      return 0;
    end
    span_requests++;
    span_beats_left++;
    if (index == span_last) begin
      span_ended = 1;
      span_accept_last = cycle;
    end
    return 1;
  endfunction

  function automatic void span_beat(input longint progress);
    if (progress < span_latency_min) begin
      span_latency_min = int'(progress);
    end
    if (progress > span_latency_max) begin
      span_latency_max = int'(progress);
    end
    span_beats_left--;
    if (span_ended && span_beats_left == 0) begin
      close_span();
    end
  endfunction

  function automatic void close_span();
    longint taken;
    taken = span_accept_last - span_accept_first;
    $display("span %0d: %0d requests accepted in %0d cycles (expected %0d); E - A - S smallest %0d, largest %0d",
             spans_closed, span_requests, taken, span_expected, span_latency_min, span_latency_max);
    if (span_expected >= 0 && taken != span_expected) begin
      fail($sformatf("span %0d: %0d requests took %0d cycles to accept, expected %0d",
                     spans_closed, span_requests, taken, span_expected));
    end
    if (span_latency_min != span_latency_max || span_latency_max != LATENCY) begin
      fail($sformatf("span %0d: hit latency E - A - S from %0d to %0d, expected %0d throughout",
                     spans_closed, span_latency_min, span_latency_max, LATENCY));
    end
    span_armed = 0;
    spans_closed++;
  endfunction

  // LINE CAUSES
  // True when an L2 line of request `position` or of one ahead of it was
  // outstanding within FILL_WINDOW cycles of now.
  function automatic bit line_cause(input int position);
    int start;
    int count;
    logic [35:0] line;
    foreach (recent[r]) begin
      if (recent[r].complete >= 0 && recent[r].complete + FILL_WINDOW < cycle) begin
        continue;
      end
      for (int p = 0; p <= position; p++) begin
        start = int'(records[flight[p].index][403:388]);
        count = int'(records[flight[p].index][407:404]);
        for (int k = 0; k < count; k++) begin
          line = lines[start + k];
          if (line[35:34] == recent[r].bank && line[33:0] == recent[r].addr) begin
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic bit line_needed(input logic [1:0] bank, input logic [33:0] addr);
    int start;
    int count;
    logic [35:0] line;
    foreach (flight[p]) begin
      start = int'(records[flight[p].index][403:388]);
      count = int'(records[flight[p].index][407:404]);
      for (int k = 0; k < count; k++) begin
        line = lines[start + k];
        if (line[35:34] == bank && line[33:0] == addr) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // BEAT TAKEN
  task automatic take_beat(input longint progress_base);
    flight_t     head;
    logic [407:0] record;
    longint      progress;
    string       after_drain;
    if (flight.size() == 0) begin
      fail("beat taken with no request in flight");
      return;
    end
    head = flight.pop_front();
    record = records[head.index];
    taken_total++;
    if (head.cause_pending) begin
      after_drain = "";
      if (head.quiet) begin
        after_drain = ", after the misses had drained";
      end
      fail($sformatf("request %0d (accepted in cycle %0d) was late at its due cycle %0d with no L2 line requested for it or ahead of it%s",
                     head.index, head.accepted, head.late_cycle, after_drain));
    end
    if (tex_data !== record[385:130] || tex_mask !== record[387:386]) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (tex_data[32*slot +: 32] !== record[130 + 32*slot +: 32]) begin
          $display("  slot %0d: got %08h, expected %08h", slot, tex_data[32*slot +: 32], record[130 + 32*slot +: 32]);
        end
      end
      fail($sformatf("beat of request %0d (beat %0d): data or mask differ (mask %0d, expected %0d)",
                     head.index, taken_total, tex_mask, record[387:386]));
    end
    progress = progress_base - head.key;
    if (head.in_span) begin
      span_beat(progress);
    end
    if (progress < LATENCY) begin
      fail($sformatf("beat of request %0d left early: E - A - S = %0d", head.index, progress));
    end else if (progress == LATENCY) begin
      on_time_beats++;
      max_on_time = int'(progress);
    end else begin
      late_beats++;
    end

    // Hit window
    if (head.index == window_first) begin
      window_start = cycle;
      window_samples = 0;
    end
    if (window_start >= 0 && !window_done) begin
      window_samples += longint'(record[386]) + longint'(record[387]);
      if (head.index == window_last) begin
        samples_per_cycle = real'(window_samples) / real'(cycle - window_start + 1);
        window_done = 1;
      end
    end
  endtask

  // DUE CYCLES
  // Runs before the head is taken. Keys never decrease along the queue, so
  // the first entry not yet due ends the scan.
  task automatic evaluate_due(input longint progress_base, input bit taken);
    longint progress;
    string after_drain;
    foreach (flight[p]) begin
      if (flight[p].evaluated || (p == 0 && taken)) begin
        continue;
      end
      progress = progress_base - flight[p].key;
      if (progress < LATENCY || tex_stall) begin
        break;
      end
      flight[p].evaluated = 1;
      flight[p].late = 1;
      flight[p].late_cycle = cycle;
      if (line_cause(p)) begin
        flight[p].late_ok = 1;
      end else if (p > 0 && (!flight[p].quiet || (flight[p - 1].quiet && flight[p - 1].late_ok))) begin
        flight[p].late_ok = 1;
      end else begin
        // A miss that waits for an L2 credit is requested after the due
        // cycle, so the cause is looked for until the beat leaves.
        flight[p].cause_pending = 1;
      end
    end
  endtask

  task automatic resolve_causes();
    foreach (flight[p]) begin
      if (flight[p].cause_pending && line_cause(p)) begin
        flight[p].cause_pending = 0;
        flight[p].late_ok = 1;
      end
    end
  endtask

  // ACCEPTANCE RULES
  // A beat counts as late here from the second cycle after its due cycle,
  // and the in-flight limit is taken one above the specification's, so that
  // the check does not depend on where the unit registers its own count.
  task automatic check_ready();
    bit late_now;
    int late_index;
    late_now = 0;
    late_index = -1;
    foreach (flight[p]) begin
      if (flight[p].late && cycle - flight[p].late_cycle >= 2 && !late_now) begin
        late_now = 1;
        late_index = flight[p].index;
      end
    end
    if (req_ready && flight.size() >= 31) begin
      fail($sformatf("req_ready high with %0d requests in flight", flight.size()));
    end
    if (req_ready && late_now && flight.size() >= LATENCY + 1) begin
      fail($sformatf("req_ready high with %0d requests in flight while request %0d is late", flight.size(), late_index));
    end
  endtask

  // ACCEPTANCE THROUGH A STALL
  // A bank raises breq_hold only for its own reasons: a lookup held for a
  // locked set, or a reference FIFO that cannot drain behind a miss. A
  // tex_stall alone never raises it, because the release buffer takes every
  // beat of an on-time stream while the stall lasts. breq_hold is not a port
  // of the top, so it is judged by its effect: in an on-time hit stream with
  // no split, action or reset, req_ready is low only in the cycles that the
  // stall rule names (tex_stall high three cycles earlier), and a hold shows
  // as a low req_ready in any other cycle.

  // DESCRIPTOR SIZES
  // The early split flag needs |u0 - u1| << lw >= 3 * 2^20 (or the same in
  // v and lh) with both samples enabled, and lw is at most the descriptor's
  // log2_width. Every write to DESC_STAGE1 and DESC_COMMIT is watched on the
  // bus, and each slot keeps the largest sizes that any commit may have
  // left in it, so a request judged unflagged here is never flagged.
  localparam logic [11:0] DESC_STAGE1 = 12'h024;
  localparam logic [11:0] DESC_COMMIT = 12'h040;

  always @(posedge hclk) begin
    logic [5:0] slot;
    if (write_phase && hreadyout) begin
      write_phase = 0;
      if (write_address == DESC_STAGE1) begin
        stage_width = hwdata[5:2] > stage_width ? hwdata[5:2] : stage_width;
        stage_height = hwdata[9:6] > stage_height ? hwdata[9:6] : stage_height;
      end
      if (write_address == DESC_COMMIT) begin
        slot = hwdata[5:0];
        if (slot_known[slot]) begin
          width_bound[slot] = stage_width > width_bound[slot] ? stage_width : width_bound[slot];
          height_bound[slot] = stage_height > height_bound[slot] ? stage_height : height_bound[slot];
        end else if (!hresp) begin
          width_bound[slot] = stage_width;
          height_bound[slot] = stage_height;
          slot_known[slot] = 1;
        end
      end
    end
    if (hsel && htrans[1] && hreadyout && hwrite) begin
      write_phase = 1;
      write_address = {haddr[11:2], 2'b00};
    end
  end

  function automatic bit may_split(input int index);
    logic [129:0] fields;
    longint du;
    longint dv;
    fields = records[index][129:0];
    du = longint'(signed'(fields[105:82])) - longint'(signed'(fields[57:34]));
    dv = longint'(signed'(fields[81:58])) - longint'(signed'(fields[33:10]));
    if (du < 0) begin
      du = -du;
    end
    if (dv < 0) begin
      dv = -dv;
    end
    du = du << width_bound[fields[129:124]];
    dv = dv << height_bound[fields[129:124]];
    return fields[9:8] == 2'b11 && (du >= 3 * (1 << 20) || dv >= 3 * (1 << 20));
  endfunction

  // A hit stream with no miss, late beat, action or recent reset. Splits
  // are left to the caller.
  function automatic bit quiet_hits();
    if (reset_low > 0 || quiet < QUIET_CYCLES || ahb_idle < AHB_SETTLE) begin
      return 0;
    end
    if (since_release > 0 && since_release <= 4 * RELEASE_READY) begin
      return 0;
    end
    foreach (flight[p]) begin
      if (flight[p].late) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit split_traffic();
    return cycle - split_seen <= SPLIT_SETTLE;
  endfunction

  task automatic check_stall_hold();
    note_splits();
    check_split_hold();
    if (!quiet_hits() || split_traffic()) begin
      return;
    end
    hold_judged++;
    if (since_stall <= AFTER_STALL) begin
      hold_judged_after_stall++;
    end
    if (!req_ready && !stall_history[2]) begin
      fail($sformatf("req_ready low with tex_stall low three cycles earlier, in an on-time hit stream %0d cycles after a stall: a bank held the front end",
                     since_stall));
    end
  endtask

  // ACCEPTANCE AFTER A STALL WITH SPLITS
  // With split requests in flight, req_ready also falls for the early split
  // flag in S1 and S2 and for a release path behind schedule, and the ports
  // show neither. A tex_stall of STALL_DRAIN cycles clears both. The last
  // request accepted before it, two cycles after it began, leaves S4 within
  // 5 cycles plus 3 cycles of split slip, so S0 to S4 are empty from the
  // third cycle after the stall. The stall moves every due cycle in flight
  // by its length, and the release buffer takes every beat while it lasts,
  // so the release path is on schedule. req_ready must then stay high until
  // a request accepted after the stall may raise the flag, three cycles
  // after its acceptance. A low req_ready in that window means that a bank
  // held the front end through the stall, or that the release path fell
  // behind once it ended.
  task automatic check_split_hold();
    if (!quiet_hits()) begin
      drain_open = 0;
      return;
    end
    if (!drain_open || cycle > drain_last || stall_history[2] || !split_traffic()) begin
      return;
    end
    split_judged++;
    if (!drain_counted) begin
      drain_counted = 1;
      split_windows++;
    end
    if (!req_ready) begin
      fail($sformatf("req_ready low %0d cycles after a %0d-cycle tex_stall, with split requests in flight and none accepted since: a bank held the front end through the stall, or the release path fell behind after it",
                     since_stall, drain_stall));
    end
  endtask

  // Runs at the end of each cycle, after acceptance. A request that may
  // split and was accepted after the stall began (against the stall rule)
  // keeps the window shut.
  task automatic track_stall_window(input bit accepted_may_split);
    if (accepted_may_split) begin
      split_accepted = cycle;
      if (drain_last > cycle + 2) begin
        drain_last = cycle + 2;
      end
    end
    if (tex_stall) begin
      stall_length++;
    end else if (stall_length > 0) begin
      if (stall_length >= STALL_DRAIN) begin
        drain_open = 1;
        drain_last = longint'(1) << 62;
        if (split_accepted > cycle - longint'(stall_length) + 2) begin
          drain_last = split_accepted + 2;
        end
        drain_stall = stall_length;
        drain_counted = 0;
      end
      stall_length = 0;
    end
  endtask

  // The in-flight bound and the release path count a split's two entries
  // until a cycle or two after its beat leaves.
  function automatic void note_splits();
    foreach (flight[p]) begin
      if (flight[p].may_split) begin
        split_seen = cycle;
        return;
      end
    end
  endfunction

  // The stall run must reach the rule, or the check could never fail there.
  task automatic close_stall_hold();
    $display("acceptance judged for a bank hold in %0d cycles, %0d of them within %0d cycles after a stall",
             hold_judged, hold_judged_after_stall, AFTER_STALL);
    $display("acceptance judged for a bank hold in %0d cycles with split requests in flight, after %0d stalls of at least %0d cycles",
             split_judged, split_windows, STALL_DRAIN);
    if (test_name == "stall" && hold_judged_after_stall < 1000) begin
      fail($sformatf("the stall run judged acceptance in only %0d cycles after a stall", hold_judged_after_stall));
    end
    if (test_name == "stall" && split_judged < SPLIT_JUDGED_MIN) begin
      fail($sformatf("the stall run judged acceptance in only %0d cycles with split requests in flight", split_judged));
    end
  endtask

  // NORTH EDGE
  task automatic north_edge();
    l2_line_t entry;
    if (l2_req_valid) begin
      l2_requests++;
      owed++;
      if (owed > credit_limit) begin
        fail($sformatf("L2 request with %0d credits in use, limit %0d", owed, credit_limit));
      end
      if (id_outstanding[l2_req_id]) begin
        fail($sformatf("L2 id %02h requested again while outstanding", l2_req_id));
      end
      for (int i = 0; i < 64; i++) begin
        if (id_outstanding[{l2_req_id[7:6], 6'(i)}] && id_addr[{l2_req_id[7:6], 6'(i)}] == l2_req_addr) begin
          fail($sformatf("line %09h requested twice while outstanding in bank %0d", l2_req_addr, l2_req_id[7:6]));
        end
      end
      if (!line_needed(l2_req_id[7:6], l2_req_addr)) begin
        fail($sformatf("L2 request for line %09h in bank %0d that no request in flight needs",
                       l2_req_addr, l2_req_id[7:6]));
      end
      id_outstanding[l2_req_id] = 1;
      id_addr[l2_req_id] = l2_req_addr;
      id_beats[l2_req_id] = 0;
      entry.bank = l2_req_id[7:6];
      entry.addr = l2_req_addr;
      entry.complete = -1;
      recent.push_back(entry);
    end
    if (l2_req_credit && owed > 0) begin
      owed--;
    end
    if (l2_fill_valid && id_outstanding[l2_fill_id]) begin
      id_beats[l2_fill_id]++;
      if (id_beats[l2_fill_id] == 2) begin
        id_outstanding[l2_fill_id] = 0;
        foreach (recent[r]) begin
          if (recent[r].complete < 0 && recent[r].bank == l2_fill_id[7:6] && recent[r].addr == id_addr[l2_fill_id]) begin
            recent[r].complete = cycle;
            break;
          end
        end
      end
    end
    while (recent.size() > 0 && recent[0].complete >= 0 && recent[0].complete + FILL_WINDOW < cycle) begin
      void'(recent.pop_front());
    end
  endtask

  function automatic bit l2_busy();
    for (int i = 0; i < 256; i++) begin
      if (id_outstanding[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic clear_north();
    recent.delete();
    for (int i = 0; i < 256; i++) begin
      id_outstanding[i] = 0;
    end
    owed = 0;
    quiet = 0;
  endtask

  // EACH CYCLE
  always @(posedge core_clk) begin
    longint progress_base;
    flight_t entry;
    bit taken;
    bit accepted_may_split;

    // Reset phases, counted in edges with the port low or high
    if (!core_rst_n) begin
      reset_low++;
      since_release = 0;
    end else begin
      if (reset_low > 0) begin
        since_release = 1;
      end else if (since_release > 0) begin
        since_release++;
      end
      reset_low = 0;
    end

    progress_base = cycle - stalled;
    taken = enable && tex_valid && !tex_stall;
    accepted_may_split = 0;

    if (enable && reset_low == RESET_ACTED) begin
      flight.delete();
      clear_north();
      l2_requests = 0;
    end

    if (enable && reset_low >= RESET_ACTED) begin
      if (req_ready) begin
        fail("req_ready high while the core side is in reset");
      end
      if (tex_valid) begin
        fail("tex_valid high while the core side is in reset");
      end
      if (l2_req_valid) begin
        fail("l2_req_valid high while the core side is in reset");
      end
    end else if (enable && since_release > 0 && since_release <= RELEASE_READY) begin
      if (req_ready) begin
        fail($sformatf("req_ready high %0d cycles after core_rst_n rose", since_release));
      end
      if (since_release == 1) begin
        clear_north();
      end
    end

    if (enable && reset_low < RESET_ACTED) begin
      // Outputs hold while stalled. Once the reset may have acted, beats in
      // flight are dropped, so neither the hold nor the due cycles are judged.
      if (reset_low < RESET_EARLIEST && held_valid
          && (tex_valid !== 1'b1 || tex_data !== held_data || tex_mask !== held_mask)) begin
        fail("east outputs changed while tex_stall was high");
      end
      check_ready();
      check_stall_hold();
      if (reset_low < RESET_EARLIEST) begin
        evaluate_due(progress_base, taken);
      end
      resolve_causes();
      if (taken) begin
        take_beat(progress_base);
      end
      north_edge();
      if (req_valid && req_ready) begin
        entry.index = offer_index;
        entry.accepted = cycle;
        entry.key = cycle - stalled_2;
        entry.evaluated = 0;
        entry.late = 0;
        entry.late_cycle = 0;
        entry.late_ok = 0;
        entry.cause_pending = 0;
        entry.quiet = quiet >= QUIET_CYCLES;
        entry.in_span = span_accept(offer_index);
        entry.may_split = offer_index >= 0 && may_split(offer_index);
        if (offer_index < 0) begin
          fail("request accepted while none was offered");
        end
        flight.push_back(entry);
        accepted_total++;
        accepted_may_split = entry.may_split;
      end
      if (l2_busy()) begin
        quiet = 0;
      end else if (!tex_stall) begin
        quiet++;
      end
    end

    track_stall_window(accepted_may_split);
    ahb_idle = ahb_busy ? 0 : ahb_idle + 1;
    since_stall = tex_stall ? 0 : since_stall + 1;
    stall_history = {stall_history[1:0], tex_stall};
    held_valid = enable && tex_valid && tex_stall && core_rst_n;
    held_data = tex_data;
    held_mask = tex_mask;
    accepted_at[(cycle + 1) % 64] = accepted_total;
    stalled_2 = stalled_1;
    stalled_1 = stalled;
    stalled = stalled + longint'(tex_stall);
    cycle++;
  end

endmodule
