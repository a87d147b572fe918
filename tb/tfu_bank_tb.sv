`timescale 1ns/1ps

module tfu_bank_tb;

  // The RTL's default depth; the bench cannot read it from the design.
  localparam int REF_DEPTH = 8;
  localparam longint CYCLE_LIMIT = 200000;
  localparam int PROGRESS_LIMIT = 2000;
  localparam int DRAIN_LIMIT = 1500;

  // Shortest rst_n that the bank sees: the top's port is low for at least 4
  // cycles, and its synchroniser takes two to three edges at each end. In
  // mid-traffic the port must stay low for at least 512 cycles.
  localparam int RESET_SHORT = 3;
  localparam int RESET_BUSY = 511;

  typedef struct packed {
    logic        lookup;
    logic        merge;
    logic        inval;
    logic        inval_all;
    logic [27:0] tag;
    logic [3:0]  set;
    logic [33:0] addr;
    logic [7:0]  slot_en;
    logic [31:0] slot_texel;
    logic [1:0]  mask;
    logic        more;
  } request_t;

  typedef struct packed {
    logic        lookup;
    logic [7:0]  slot_en;
    logic [1:0]  mask;
    logic        more;
  } expected_t;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin : clock
    real period_ns;
    int period_ps;
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // DESIGN PORTS
  logic         breq_valid;
  logic         breq_lookup;
  logic         breq_merge;
  logic [27:0]  breq_tag;
  logic [3:0]   breq_set;
  logic [33:0]  breq_addr;
  logic [7:0]   breq_slot_en;
  logic [31:0]  breq_slot_texel;
  logic [1:0]   breq_mask;
  logic         breq_more;
  logic         breq_inval;
  logic         breq_inval_all;
  logic         breq_hold;

  logic         bfill_valid;
  logic [5:0]   bfill_line;
  logic         bfill_beat;
  logic [255:0] bfill_data;

  logic         bmiss_valid;
  logic [33:0]  bmiss_addr;
  logic [5:0]   bmiss_line;
  logic         bmiss_pop;

  logic [255:0] bret_data;
  logic [1:0]   bret_mask;
  logic         bret_pass;
  logic [2:0]   bret_count;
  logic         bret_pop;

  logic         bevt_hit;
  logic         bevt_miss;
  logic         bevt_merge;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  // REFERENCE OUTPUTS
  logic         expect_hold;
  logic         expect_miss_valid;
  logic [33:0]  expect_miss_addr;
  logic [5:0]   expect_miss_line;
  logic [255:0] expect_data;
  logic [1:0]   expect_mask;
  logic         expect_pass;
  logic [2:0]   expect_count;
  logic         expect_hit;
  logic         expect_miss;
  logic         expect_merge;
  logic         ref_idle;
  logic         ref_held;
  int           ref_fifo_count;
  int           ref_lock_most;
  logic         ref_fault;

  // L2 STAND-IN
  logic [31:0]  seed;
  int           latency_min;
  int           latency_max;
  int           miss_pop_percent;
  int           l2_outstanding;
  int           l2_requests;
  logic         l2_fault;

  tfu_bank dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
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
    .bfill_valid     (bfill_valid),
    .bfill_line      (bfill_line),
    .bfill_beat      (bfill_beat),
    .bfill_data      (bfill_data),
    .bmiss_valid     (bmiss_valid),
    .bmiss_addr      (bmiss_addr),
    .bmiss_line      (bmiss_line),
    .bmiss_pop       (bmiss_pop),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bret_data       (bret_data),
    .bret_mask       (bret_mask),
    .bret_pass       (bret_pass),
    .bret_count      (bret_count),
    .bret_pop        (bret_pop),
    .bevt_hit        (bevt_hit),
    .bevt_miss       (bevt_miss),
    .bevt_merge      (bevt_merge)
  );

  tfu_bank_ref #(
    .REF_DEPTH (REF_DEPTH)
  ) reference (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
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
    .breq_hold       (expect_hold),
    .bfill_valid     (bfill_valid),
    .bfill_line      (bfill_line),
    .bfill_beat      (bfill_beat),
    .bfill_data      (bfill_data),
    .bmiss_valid     (expect_miss_valid),
    .bmiss_addr      (expect_miss_addr),
    .bmiss_line      (expect_miss_line),
    .bmiss_pop       (bmiss_pop),
    .bret_data       (expect_data),
    .bret_mask       (expect_mask),
    .bret_pass       (expect_pass),
    .bret_count      (expect_count),
    .bret_pop        (bret_pop),
    .bevt_hit        (expect_hit),
    .bevt_miss       (expect_miss),
    .bevt_merge      (expect_merge),
    .ref_idle        (ref_idle),
    .ref_held        (ref_held),
    .ref_fifo_count  (ref_fifo_count),
    .ref_lock_most   (ref_lock_most),
    .ref_fault       (ref_fault)
  );

  tfu_bank_l2 l2 (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .seed        (seed),
    .latency_min (latency_min),
    .latency_max (latency_max),
    .pop_percent (miss_pop_percent),
    .bmiss_valid (bmiss_valid),
    .bmiss_addr  (bmiss_addr),
    .bmiss_line  (bmiss_line),
    .bmiss_pop   (bmiss_pop),
    .bfill_valid (bfill_valid),
    .bfill_line  (bfill_line),
    .bfill_beat  (bfill_beat),
    .bfill_data  (bfill_data),
    .outstanding (l2_outstanding),
    .requests    (l2_requests),
    .l2_fault    (l2_fault)
  );

  // TEST SETTINGS
  string test_name;
  int send_percent;
  int pop_percent;
  int null_percent;
  int split_percent;
  int merge_percent;
  int repeat_percent;
  int fresh_percent;
  logic [5:0] slot_choices[$];
  logic [27:0] tag_pool[$];

  // BENCH STATE
  request_t  pending[$];
  expected_t expected[$];
  longint cycle;
  longint progress_cycle;
  logic   reset_seen;
  logic   reset_previous;
  logic   pop_previous;
  logic   last_lookup;
  logic [27:0] last_tag;
  logic   failed;
  logic   tracing;
  logic [63:0] random_state;
  logic   release_access;   // rst_n rises at the coming edge and an entry goes with it
  int     miss_base;        // misses counted before the last reset, whose lines were dropped
  int     resets_busy;
  int     resets_idle;
  int     first_accesses;
  int     pops_granted;     // pops to give whatever pop_percent says
  int     windows;

  int sent_count;
  int returned_count;
  int hit_count;
  int miss_count;
  int merge_count;
  int hold_cycles;
  int held_cycles;
  int max_fifo_count;
  int max_lock_count;
  int full_cycles;
  int held_merges;
  logic held_waiting;
  logic lookup_was_held;

  // Tag of each line, as its miss was popped
  logic [27:0] line_tag [64];

  // RANDOM NUMBERS
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic logic chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  task automatic report(string what);
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    failed = 1'b1;
  endtask

  // The first mismatch ends the run, since the reference and the design part ways there.
  task automatic fail(string what);
    if (!failed) begin
      report(what);
    end
    $finish;
  endtask

  // TAGS
  // The tag is {slot, mip, bx[9:1], by[9:1]}.
  // The set and the line address follow from it as the top computes them.
  function automatic logic [3:0] set_of(logic [27:0] tag);
    return {tag[1:0], tag[10:9]} ^ {tag[23:22], tag[19:18]};
  endfunction

  function automatic logic [33:0] address_of(logic [27:0] tag);
    return {tag[27:22] ^ tag[5:0], tag};
  endfunction

  function automatic logic [27:0] make_tag(logic [5:0] slot, logic [3:0] set);
    logic [3:0] mip;
    logic [8:0] bx_high;
    logic [8:0] by_high;
    mip = 4'(random_range(0, 12));
    bx_high = 9'(next_random());
    by_high = 9'(next_random());
    bx_high[1:0] = set[1:0] ^ mip[1:0];
    by_high[1:0] = set[3:2] ^ slot[1:0];
    return {slot, mip, bx_high, by_high};
  endfunction

  function automatic logic [5:0] random_slot();
    return slot_choices[random_range(0, slot_choices.size() - 1)];
  endfunction

  task automatic fill_pool(int sets, int tags_per_set);
    logic [3:0] set;
    logic [27:0] tag;
    tag_pool.delete();
    for (int index = 0; index < sets; index++) begin
      set = 4'(random_range(0, 15));
      for (int count = 0; count < tags_per_set; count++) begin
        tag = make_tag(random_slot(), set);
        tag_pool.push_back(tag);
      end
    end
  endtask

  function automatic logic [27:0] choose_tag();
    if (chance(fresh_percent) || tag_pool.size() == 0) begin
      return make_tag(random_slot(), 4'(next_random()));
    end
    return tag_pool[random_range(0, tag_pool.size() - 1)];
  endfunction

  // PASSES
  function automatic request_t garbage();
    logic [127:0] bits;
    bits = {next_random(), next_random(), next_random(), next_random()};
    return request_t'(bits[$bits(request_t)-1:0]);
  endfunction

  task automatic push_null(logic [1:0] mask, logic more);
    request_t request;
    request = garbage();
    request.lookup = 1'b0;
    request.merge = 1'b0;
    request.inval = 1'b0;
    request.slot_en = '0;
    request.mask = mask;
    request.more = more;
    pending.push_back(request);
    last_lookup = 1'b0;
  endtask

  // Slots of the enabled samples within the pass take texels at random, at least one.
  task automatic push_pass(logic [27:0] tag, logic merge, logic [1:0] mask, logic [7:0] allowed, logic more);
    request_t request;
    logic [7:0] slots;

    slots = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (allowed[slot] && chance(60)) begin
        slots[slot] = 1'b1;
      end
    end
    while (slots == 0) begin
      slots[random_range(0, 7)] = 1'b1;
      slots = slots & allowed;
    end

    request = garbage();
    request.lookup = 1'b1;
    request.merge = merge;
    request.inval = 1'b0;
    request.tag = tag;
    request.set = set_of(tag);
    request.addr = address_of(tag);
    request.slot_en = slots;
    request.mask = mask;
    request.more = more;
    pending.push_back(request);
    last_lookup = 1'b1;
    last_tag = tag;
  endtask

  // A merge repeats the previous lookup's tag, as the coalescer sends it.
  task automatic push_lookup(logic [1:0] mask, logic [7:0] allowed, logic more);
    if (last_lookup && chance(merge_percent)) begin
      push_pass(last_tag, 1'b1, mask, allowed, more);
    end else if (last_lookup && chance(repeat_percent)) begin
      push_pass(last_tag, 1'b0, mask, allowed, more);
    end else begin
      push_pass(choose_tag(), 1'b0, mask, allowed, more);
    end
  endtask

  function automatic logic [7:0] slots_of(logic [1:0] mask);
    return {{4{mask[1]}}, {4{mask[0]}}};
  endfunction

  // One request: a null pass, a split into two passes, or one lookup pass.
  task automatic push_request();
    logic [1:0] mask;
    if (chance(null_percent)) begin
      push_null(2'(random_range(0, 3)), 1'b0);
    end else if (chance(split_percent)) begin
      if (chance(80)) begin
        push_lookup(2'b11, 8'h0f, 1'b1);
      end else begin
        push_null(2'b11, 1'b1);
      end
      if (chance(80)) begin
        push_lookup(2'b11, 8'hf0, 1'b0);
      end else begin
        push_null(2'b11, 1'b0);
      end
    end else begin
      mask = 2'(random_range(1, 3));
      push_lookup(mask, slots_of(mask), 1'b0);
    end
  endtask

  task automatic push_requests(int count);
    for (int index = 0; index < count; index++) begin
      push_request();
    end
  endtask

  task automatic push_invalidate(logic all, logic [5:0] slot);
    request_t request;
    request = garbage();
    request.inval = 1'b1;
    request.inval_all = all;
    request.tag[27:22] = slot;
    pending.push_back(request);
    last_lookup = 1'b0;
  endtask

  // WAITS
  function automatic logic drained();
    logic empty;
    empty = (pending.size() == 0) && (sent_count == returned_count) && !breq_valid;
    empty = empty && (l2_outstanding == 0) && !bmiss_valid && !bmiss_pop;
    return empty && ref_idle;
  endfunction

  // Wait until every entry is sent and returned, or until nothing has moved for DRAIN_LIMIT cycles.
  // The caller judges what is left, before the watchdog would.
  task automatic wait_drained();
    while (!drained() && cycle - progress_cycle < DRAIN_LIMIT) begin
      @(posedge core_clk);
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic drain_before_invalidate();
    wait_drained();
    if (!drained()) begin
      final_checks();
      fail("the bank did not drain before an invalidate");
    end
  endtask

  task automatic wait_pending_below(int count);
    while (pending.size() >= count) begin
      @(posedge core_clk);
    end
  endtask

  // CHECKS
  task automatic compare(string name, logic [255:0] seen, logic [255:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s is %0h, the reference gives %0h", name, seen, wanted));
    end
  endtask

  // Every pop is also held against the order of entries sent, independently of the reference.
  task automatic check_return();
    expected_t entry;
    logic [255:0] outside;
    if (expected.size() == 0) begin
      fail("a return without an entry sent");
      return;
    end
    entry = expected.pop_front();
    returned_count += 1;
    if (bret_mask !== entry.mask || bret_pass !== entry.more) begin
      fail($sformatf("return %0d has mask %b pass %b, sent %b and %b", returned_count, bret_mask, bret_pass,
                     entry.mask, entry.more));
    end
    outside = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (!(entry.lookup && entry.slot_en[slot])) begin
        outside[32*slot +: 32] = bret_data[32*slot +: 32];
      end
    end
    if (outside !== '0) begin
      fail($sformatf("return %0d has data outside its slots: %h", returned_count, bret_data));
    end
  endtask

  // One line a cycle with +trace
  task automatic trace_cycle();
    $display("cycle %0d: req %b%b%b%b tag %h set %h | hold %b/%b | miss %b %h/%b %h pop %b | fill %b %0d.%0d | ret %0d/%0d pop %b | evt %b%b%b/%b%b%b | fifo %0d held %b",
             cycle, breq_valid, breq_lookup, breq_merge, breq_inval, breq_tag, breq_set, breq_hold, expect_hold,
             bmiss_valid, bmiss_line, expect_miss_valid, expect_miss_line, bmiss_pop, bfill_valid, bfill_line,
             bfill_beat, bret_count, expect_count, bret_pop, bevt_hit, bevt_miss, bevt_merge, expect_hit,
             expect_miss, expect_merge, ref_fifo_count, ref_held);
  endtask

  task automatic check_outputs();
    if (tracing) begin
      trace_cycle();
    end
    if (reset_previous) begin
      compare("breq_hold", 256'(breq_hold), 256'(expect_hold));
    end
    compare("bmiss_valid", 256'(bmiss_valid), 256'(expect_miss_valid));
    if (expect_miss_valid) begin
      compare("bmiss_addr", 256'(bmiss_addr), 256'(expect_miss_addr));
      compare("bmiss_line", 256'(bmiss_line), 256'(expect_miss_line));
    end
    compare("bevt_hit", 256'(bevt_hit), 256'(expect_hit));
    compare("bevt_miss", 256'(bevt_miss), 256'(expect_miss));
    compare("bevt_merge", 256'(bevt_merge), 256'(expect_merge));
    compare("bret_count", 256'(bret_count), 256'(expect_count));
    if (pop_previous) begin
      compare("bret_data", bret_data, expect_data);
      compare("bret_mask", 256'(bret_mask), 256'(expect_mask));
      compare("bret_pass", 256'(bret_pass), 256'(expect_pass));
      check_return();
    end
    if (ref_fault || l2_fault) begin
      fail("the reference or the L2 stand-in found a broken rule");
    end
  endtask

  task automatic count_events();
    hit_count += int'(bevt_hit);
    miss_count += int'(bevt_miss);
    merge_count += int'(bevt_merge);
    hold_cycles += int'(breq_hold);
    held_cycles += int'(ref_held);
    full_cycles += int'(bret_count == 4);
    if (ref_fifo_count > max_fifo_count) begin
      max_fifo_count = ref_fifo_count;
    end
    if (ref_lock_most > max_lock_count) begin
      max_lock_count = ref_lock_most;
    end
    count_held_merges();
  endtask

  // A merge whose lookup was held for a locked set: the hold cycles come
  // before the lookup's event and the merge's event comes after it.
  task automatic count_held_merges();
    if (bevt_merge && lookup_was_held) begin
      held_merges += 1;
    end
    if (bevt_hit || bevt_miss) begin
      lookup_was_held = held_waiting;
      held_waiting = 1'b0;
    end
    if (ref_held) begin
      held_waiting = 1'b1;
    end
  endtask

  // The L2 takes the head shown in the cycle of its pop.
  task automatic track_lines();
    if (bmiss_pop) begin
      line_tag[bmiss_line] = bmiss_addr[27:0];
    end
  endtask

  // DRIVERS
  // breq_valid stays low in the cycle after one with breq_hold high.
  task automatic drive_request(logic force_send);
    request_t request;
    if (!breq_hold && pending.size() != 0 && (force_send || chance(send_percent))) begin
      request = pending.pop_front();
      breq_valid <= 1'b1;
      if (!request.inval) begin
        expected.push_back({request.lookup, request.slot_en, request.mask, request.more});
        sent_count += 1;
      end
      progress_cycle = cycle;
    end else begin
      request = garbage();
      breq_valid <= 1'b0;
    end
    breq_lookup <= request.lookup;
    breq_merge <= request.merge;
    breq_inval <= request.inval;
    breq_inval_all <= request.inval_all;
    breq_tag <= request.tag;
    breq_set <= request.set;
    breq_addr <= request.addr;
    breq_slot_en <= request.slot_en;
    breq_slot_texel <= request.slot_texel;
    breq_mask <= request.mask;
    breq_more <= request.more;
  endtask

  // A pop is allowed while bret_count, less a pop of this cycle that it does not show yet, is above 0.
  task automatic drive_pop();
    logic allowed;
    allowed = (int'(bret_count) - int'(bret_pop)) > 0;
    pop_previous = bret_pop;
    if (bret_pop) begin
      progress_cycle = cycle;
    end
    if (allowed && pops_granted > 0) begin
      pops_granted -= 1;
      bret_pop <= 1'b1;
    end else begin
      bret_pop <= allowed && chance(pop_percent);
    end
  endtask

  task automatic watchdog();
    logic waiting;
    waiting = (pending.size() != 0) || (sent_count != returned_count);
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: the run is over its cycle limit");
    end
    if (waiting && cycle - progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: nothing sent or returned for %0d cycles", PROGRESS_LIMIT));
    end
  endtask

  task automatic reset_bench();
    breq_valid <= 1'b0;
    bret_pop <= 1'b0;
    pop_previous = 1'b0;
    progress_cycle = cycle;
  endtask

  // Entries in flight are lost in a reset, and so are the lines owed by the L2.
  task automatic forget_traffic();
    expected.delete();
    returned_count = sent_count;
    miss_base = miss_count;
    held_waiting = 1'b0;
    lookup_was_held = 1'b0;
  endtask

  always @(posedge core_clk) begin
    int entries_waiting;
    cycle += 1;
    if (!rst_n) begin
      reset_seen = 1'b1;
      reset_bench();
      forget_traffic();
      if (release_access) begin
        entries_waiting = pending.size();
        drive_request(1'b1);
        first_accesses += int'(pending.size() < entries_waiting);
        release_access = 1'b0;
      end
    end else if (reset_seen) begin
      check_outputs();
      count_events();
      track_lines();
      drive_request(1'b0);
      drive_pop();
      watchdog();
    end
    reset_previous = rst_n;
  end

  // TESTS
  task automatic set_defaults();
    send_percent = 80;
    pop_percent = 70;
    null_percent = 15;
    split_percent = 10;
    merge_percent = 20;
    repeat_percent = 10;
    fresh_percent = 5;
    latency_min = 8;
    latency_max = 200;
    miss_pop_percent = 60;
    slot_choices = '{6'd3, 6'd17, 6'd42, 6'd60};
  endtask

  // Hits stream at one entry a cycle: one tag in each of eight sets, filled first, then only hits.
  task automatic test_stream(int count);
    longint start;
    int hold_start;
    int returned_start;

    tag_pool.delete();
    for (int set = 0; set < 8; set++) begin
      tag_pool.push_back(make_tag(random_slot(), 4'(2 * set)));
    end
    foreach (tag_pool[index]) begin
      push_pass(tag_pool[index], 1'b0, 2'b11, 8'hff, 1'b0);
    end
    wait_drained();

    null_percent = 0;
    split_percent = 0;
    merge_percent = 0;
    repeat_percent = 0;
    fresh_percent = 0;
    send_percent = 100;
    pop_percent = 100;
    start = cycle;
    hold_start = hold_cycles;
    returned_start = returned_count;
    push_requests(count);
    while (returned_count - returned_start < count && cycle - start < 2 * count) begin
      @(posedge core_clk);
    end
    $display("hit stream: %0d entries in %0d cycles", count, cycle - start);
    if (hold_cycles != hold_start || cycle - start > count + 16) begin
      fail($sformatf("%0d hits took %0d cycles with breq_hold high in %0d", count, cycle - start,
                     hold_cycles - hold_start));
    end
    set_defaults();
  endtask

  task automatic test_random();
    test_stream(500);
    fill_pool(8, 5);
    for (int phase = 0; phase < 5; phase++) begin
      send_percent = random_range(30, 100);
      pop_percent = random_range(20, 100);
      miss_pop_percent = random_range(30, 100);
      push_requests(500);
      wait_pending_below(20);
    end
  endtask

  // Many tags in two sets and slow fills, so every way of a set is locked often.
  task automatic test_locked();
    fill_pool(2, 8);
    fresh_percent = 0;
    latency_min = 60;
    latency_max = 200;
    send_percent = 90;
    pop_percent = 80;
    merge_percent = 10;
    split_percent = 5;
    push_requests(1200);
    wait_drained();
    if (held_cycles == 0) begin
      fail("the run never held a lookup for a locked set");
    end
  endtask

  task automatic test_merge();
    fill_pool(3, 2);
    merge_percent = 60;
    repeat_percent = 20;
    null_percent = 20;
    split_percent = 25;
    latency_min = 8;
    latency_max = 60;
    push_requests(2000);
    wait_drained();
    if (merge_count == 0) begin
      fail("the run merged no entry");
    end
  endtask

  // Invalidates are sent only with the bank empty, the first one straight after reset.
  // Six tags a set make the victims after an invalidate depend on the pseudo-LRU bits kept through it.
  task automatic test_invalidate();
    logic [5:0] slot;
    slot_choices = '{6'd3, 6'd17, 6'd42};
    fill_pool(4, 6);
    latency_max = 80;

    push_invalidate(1'b1, 6'd0);
    push_requests(200);

    for (int round = 0; round < 6; round++) begin
      drain_before_invalidate();
      slot = random_slot();
      push_invalidate(round == 3, slot);
      if (round == 4) begin
        push_invalidate(1'b0, slot ^ 6'd1);
      end
      push_requests(200);
    end
  endtask

  // No pops while the fills are slow: the return queue and then the reference FIFO fill up.
  task automatic test_depth();
    fill_pool(6, 4);
    latency_min = 150;
    latency_max = 200;
    send_percent = 100;
    pop_percent = 0;
    push_requests(200);
    repeat (600) @(posedge core_clk);
    if (max_fifo_count < REF_DEPTH - 3) begin
      fail($sformatf("the reference FIFO reached only %0d entries", max_fifo_count));
    end
    pop_percent = 100;
    wait_drained();

    latency_min = 100;
    pop_percent = 30;
    push_requests(800);
  endtask

  // FULL BANK
  // Four distinct tags in every set, all of one slot.
  task automatic make_bank_tags(logic [5:0] slot, output logic [27:0] tags[$]);
    logic [27:0] tag;
    tags.delete();
    for (int set = 0; set < 16; set++) begin
      for (int way = 0; way < 4; way++) begin
        do begin
          tag = make_tag(slot, 4'(set));
        end while (tag inside {tags});
        tags.push_back(tag);
      end
    end
  endtask

  task automatic push_tags(logic [27:0] tags[$]);
    foreach (tags[index]) begin
      push_pass(tags[index], 1'b0, 2'b11, 8'hff, 1'b0);
    end
  endtask

  // Every tag is looked up again, and the misses among them are counted.
  task automatic lookup_again(logic [27:0] tags[$], int misses_wanted, string after);
    int misses_start;
    misses_start = miss_count;
    push_tags(tags);
    wait_drained();
    if (miss_count - misses_start != misses_wanted) begin
      fail($sformatf("%0d of %0d lookups missed after %s, %0d expected", miss_count - misses_start, tags.size(),
                     after, misses_wanted));
    end
  endtask

  // One hit at a time in an empty bank, so each is offered straight from its
  // lookup to the head read, in every line.
  task automatic hit_each_alone(logic [27:0] tags[$]);
    logic [1:0] mask;
    foreach (tags[index]) begin
      mask = 2'(random_range(1, 3));
      push_pass(tags[index], 1'b0, mask, slots_of(mask), 1'b0);
      wait_drained();
    end
  endtask

  // INVALIDATE BY SLOT
  // The bank holds 64 lines of one slot. An invalidate of every slot one bit
  // away must keep them all, and one of the slot itself must clear them all.
  task automatic sweep_slot(logic [5:0] slot);
    logic [27:0] tags[$];
    logic [5:0] other;

    make_bank_tags(slot, tags);
    drain_before_invalidate();
    push_invalidate(1'b1, 6'd0);
    lookup_again(tags, 64, "an invalidate of every line");
    hit_each_alone(tags);

    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      other = slot ^ (6'd1 << bit_index);
      drain_before_invalidate();
      push_invalidate(1'b0, other);
      lookup_again(tags, 0, $sformatf("an invalidate of slot %0d", other));
    end

    drain_before_invalidate();
    push_invalidate(1'b0, slot);
    lookup_again(tags, 64, $sformatf("an invalidate of slot %0d", slot));
  endtask

  task automatic test_slots();
    latency_min = 8;
    latency_max = 40;
    sweep_slot(6'b010101);
    sweep_slot(6'b101010);
  endtask

  // PSEUDO-LRU
  // In every set, each ordered pair of ways is hit with the bank empty, and
  // a new tag then takes the victim that the pair leaves.
  task automatic sweep_plru();
    logic [27:0] tags[$];
    logic [3:0] set;

    make_bank_tags(random_slot(), tags);
    lookup_again(tags, 64, "reset");

    for (int set_index = 0; set_index < 16; set_index++) begin
      set = 4'(set_index);
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          push_pass(line_tag[{set, 2'(first)}], 1'b0, 2'b11, 8'hff, 1'b0);
          push_pass(line_tag[{set, 2'(second)}], 1'b0, 2'b11, 8'hff, 1'b0);
          wait_drained();
          lookup_again('{make_tag(random_slot(), set)}, 1, "a pair of hits");
        end
      end
    end
  endtask

  // LOCK COUNT
  // With the return queue full, hits and merges on one filled line fill the
  // reference FIFO, so the line takes as many locks as breq_hold allows.
  task automatic lock_one_line();
    logic [27:0] tag;
    int lock_most;

    tag = make_tag(random_slot(), 4'(next_random()));
    lookup_again('{tag}, 1, "a new tag");

    pop_percent = 0;
    send_percent = 100;
    for (int count = 0; count < 4; count++) begin
      push_pass(tag, 1'b0, 2'b11, 8'hff, 1'b0);
    end
    repeat (40) @(posedge core_clk);

    lock_most = 0;
    for (int count = 0; count < 6; count++) begin
      push_pass(tag, 1'b0, 2'b01, 8'h0f, 1'b0);
      push_pass(tag, 1'b1, 2'b10, 8'hf0, 1'b0);
    end
    repeat (60) begin
      @(posedge core_clk);
      if (ref_lock_most > lock_most) begin
        lock_most = ref_lock_most;
      end
    end
    if (lock_most < REF_DEPTH - 1) begin
      fail($sformatf("one line was locked at most %0d times", lock_most));
    end
    set_defaults();
    wait_drained();
  endtask

  // MERGE BEHIND A HELD LOOKUP
  // Four slow misses lock every way of a set, so a fifth tag waits in B2
  // while its merge waits behind it.
  task automatic merge_after_hold();
    logic [3:0] set;
    logic [27:0] tag;

    latency_min = 150;
    latency_max = 200;
    set = 4'(next_random());
    for (int way = 0; way < 4; way++) begin
      push_pass(make_tag(random_slot(), set), 1'b0, 2'b11, 8'hff, 1'b0);
    end
    tag = make_tag(random_slot(), set);
    push_pass(tag, 1'b0, 2'b01, 8'h0f, 1'b1);
    push_pass(tag, 1'b1, 2'b10, 8'hf0, 1'b0);
    push_pass(tag, 1'b1, 2'b11, 8'hff, 1'b0);
    push_pass(tag, 1'b0, 2'b11, 8'hff, 1'b0);
    wait_drained();
    set_defaults();
  endtask

  task automatic test_plru();
    latency_min = 8;
    latency_max = 20;
    sweep_plru();
    set_defaults();

    for (int round = 0; round < 4; round++) begin
      lock_one_line();
      merge_after_hold();
    end
    if (held_merges == 0) begin
      fail("no merge followed a held lookup");
    end
  endtask

  // LOCK RELEASE
  // A line locked seven times is released three times, so four entries still
  // point at it, and a new tag in its set must then pass it over. Its
  // neighbour and a way of the other half are hit after it, so the
  // pseudo-LRU bits name it as the victim, and only its lock keeps the new
  // tag off it. Every line of the bank takes its turn.
  task automatic release_window(logic [3:0] set, logic [1:0] way);
    logic [27:0] tags[$];
    logic [27:0] tag;
    logic [27:0] newcomer;

    drain_before_invalidate();
    push_invalidate(1'b1, 6'd0);
    while (tags.size() < 4) begin
      tag = make_tag(random_slot(), set);
      if (!(tag inside {tags})) begin
        tags.push_back(tag);
      end
    end
    lookup_again(tags, 4, "an invalidate of every line");
    for (int way = 0; way < 4; way++) begin
      if (line_tag[{set, 2'(way)}] != tags[way]) begin
        fail($sformatf("way %0d of set %0d holds %h, not %h", way, set, line_tag[{set, 2'(way)}], tags[way]));
      end
    end

    // Four returns wait in the queue, then seven entries lock the line.
    send_percent = 100;
    pop_percent = 0;
    for (int count = 0; count < 4; count++) begin
      push_pass(tags[way], 1'b0, 2'b11, 8'hff, 1'b0);
    end
    repeat (30) @(posedge core_clk);
    push_pass(tags[way], 1'b0, 2'b01, 8'h0f, 1'b0);
    for (int count = 0; count < 6; count++) begin
      push_pass(tags[way], 1'b1, 2'b10, 8'hf0, 1'b0);
    end
    repeat (30) @(posedge core_clk);
    if (ref_lock_most != REF_DEPTH - 1) begin
      fail($sformatf("line %0d took %0d locks, not %0d", {set, way}, ref_lock_most, REF_DEPTH - 1));
    end

    // Three head reads leave four locks on the line.
    for (int count = 0; count < 3; count++) begin
      pops_granted = 1;
      repeat (12) @(posedge core_clk);
    end
    if (ref_lock_most != REF_DEPTH - 4 || ref_fifo_count != REF_DEPTH - 4 || breq_hold) begin
      fail($sformatf("after three reads line %0d has %0d locks and the FIFO %0d entries", {set, way}, ref_lock_most,
                     ref_fifo_count));
    end

    // Hits on the neighbour and on a way of the other half, then the new tag.
    do begin
      newcomer = make_tag(random_slot(), set);
    end while (newcomer inside {tags});
    push_pass(tags[way ^ 2'd1], 1'b0, 2'b11, 8'hff, 1'b0);
    push_pass(tags[way ^ 2'd2], 1'b0, 2'b11, 8'hff, 1'b0);
    push_pass(newcomer, 1'b0, 2'b11, 8'hff, 1'b0);
    repeat (12) @(posedge core_clk);
    set_defaults();
    latency_min = 8;
    latency_max = 20;
    wait_drained();
    if (line_tag[{set, way ^ 2'd3}] != newcomer) begin
      fail($sformatf("the new tag %h did not take way %0d of set %0d", newcomer, way ^ 2'd3, set));
    end
    windows += 1;
  endtask

  task automatic test_lock_release();
    latency_min = 8;
    latency_max = 20;
    for (int line = 0; line < 64; line++) begin
      release_window(4'(line / 4), 2'(line));
    end
    $display("lock release windows: %0d", windows);
  endtask

  // RESET IN MID-TRAFFIC
  // rst_n is low for `length` cycles from the next edge. The entries not yet
  // sent are dropped, as the top's front end drops them, and a new request
  // goes out in the first cycle after rst_n rises.
  // rst_n changes just after an edge, so the bench's own edge process sees
  // the old value at that edge as the bank does.
  task automatic pulse_reset(int length);
    int sent_before;
    @(posedge core_clk);
    #0.1;
    rst_n = 1'b0;
    repeat (length - 1) @(posedge core_clk);
    #0.1;
    pending.delete();
    last_lookup = 1'b0;
    push_request();
    release_access = 1'b1;
    sent_before = first_accesses;
    @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge core_clk);
    if (first_accesses == sent_before) begin
      fail("no entry was sent in the first cycle after reset");
    end
  endtask

  // Each round resets the bank at a random cycle of random traffic, for the
  // mid-traffic minimum, then drains it and resets it for the shortest
  // length while idle, from whatever lines, locks and pseudo-LRU bits the
  // traffic left.
  task automatic test_reset_mid();
    int busy_cycles;
    int entries_before;
    fill_pool(6, 5);
    for (int round = 0; round < 8; round++) begin
      send_percent = random_range(50, 100);
      pop_percent = random_range(20, 100);
      miss_pop_percent = random_range(30, 100);
      latency_min = 8;
      latency_max = random_range(20, 200);
      merge_percent = random_range(0, 60);
      push_requests(300);
      busy_cycles = random_range(20, 600);
      repeat (busy_cycles) @(posedge core_clk);
      entries_before = sent_count - returned_count;
      $display("round %0d: reset for %0d cycles after %0d cycles of traffic, %0d entries in flight, %0d lines owed",
               round, RESET_BUSY, busy_cycles, entries_before, l2_outstanding);
      pulse_reset(RESET_BUSY);
      resets_busy += 1;
      push_requests(200);
      wait_drained();
      if (!drained()) begin
        final_checks();
        fail("the bank did not drain after a reset in mid-traffic");
      end
      pulse_reset(RESET_SHORT);
      resets_idle += 1;
      push_requests(100);
      wait_drained();
    end
    $display("resets: %0d in mid-traffic, %0d idle, %0d entries sent in the first cycle after reset", resets_busy,
             resets_idle, first_accesses);
  endtask

  task automatic final_checks();
    if (pending.size() != 0) begin
      report($sformatf("%0d entries never sent", pending.size()));
    end
    if (sent_count != returned_count || expected.size() != 0) begin
      report($sformatf("%0d entries sent, %0d returned", sent_count, returned_count));
    end
    if (l2_outstanding != 0) begin
      report($sformatf("%0d lines requested and not filled", l2_outstanding));
    end
    if (l2_requests != miss_count - miss_base) begin
      report($sformatf("%0d misses, %0d lines requested", miss_count - miss_base, l2_requests));
    end
    if (bmiss_valid || bret_count != 0 || !ref_idle) begin
      report("the bank is not empty at the end");
    end
  endtask

  initial begin : run
    int seed_value;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    seed = 32'(seed_value);
    tracing = $test$plusargs("trace");
    random_state = {32'(seed_value), 32'h2545_f491} ^ 64'h9e37_79b9_7f4a_7c15;
    cycle = 0;
    failed = 1'b0;
    reset_seen = 1'b0;
    reset_previous = 1'b0;
    sent_count = 0;
    returned_count = 0;
    hit_count = 0;
    miss_count = 0;
    merge_count = 0;
    hold_cycles = 0;
    held_cycles = 0;
    max_fifo_count = 0;
    max_lock_count = 0;
    full_cycles = 0;
    held_merges = 0;
    held_waiting = 1'b0;
    lookup_was_held = 1'b0;
    last_lookup = 1'b0;
    last_tag = '0;
    release_access = 1'b0;
    miss_base = 0;
    resets_busy = 0;
    resets_idle = 0;
    first_accesses = 0;
    pops_granted = 0;
    windows = 0;
    set_defaults();

    rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);

    case (test_name)
      "random": test_random();
      "locked": test_locked();
      "merge": test_merge();
      "invalidate": test_invalidate();
      "depth": test_depth();
      "slots": test_slots();
      "plru": test_plru();
      "reset_mid": test_reset_mid();
      "lock_release": test_lock_release();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();
    final_checks();

    $display("hits %0d, misses %0d, merges %0d, entries %0d", hit_count, miss_count, merge_count, sent_count);
    $display("breq_hold high %0d cycles, lookup held %0d cycles, FIFO at most %0d entries", hold_cycles,
             held_cycles, max_fifo_count);
    $display("return queue full %0d cycles", full_cycles);
    $display("lock count at most %0d, merges behind a held lookup %0d", max_lock_count, held_merges);
    $display("FIGURE cycles %0d", cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
