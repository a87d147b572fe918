// Check of the wrapper FIFO under two resets that reach its sides at different times.
module tfu_async_fifo_reset #(
  parameter WRITE_FAST       = 0,  // 1: the write side is on the faster clock
  parameter LONG_FIRST_RESET = 0  // 1: the first core reset holds for 7 hclk edges
) (
  input core_rst_port_n,
  input fabric_rst_port_n,
  input slow_half_long,
  input wr_en,
  input rd_en
);

  // CLOCKS
  // One formal step is half a core cycle. hclk takes 2 or 3 steps for each
  // half period, chosen afresh each time, so one hclk cycle spans 2 to 3
  // core cycles in any sequence (the nominal ratio is 2.67).
  reg       fast_clk = 1'b0;
  reg       slow_clk = 1'b0;
  reg [1:0] slow_steps = 2'd0;

  always @($global_clock) begin
    fast_clk <= !fast_clk;
    if (slow_steps == 2'd1 || (slow_steps == 2'd2 && !slow_half_long)) begin
      slow_clk <= !slow_clk;
      slow_steps <= 2'd0;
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

  always @* begin
    if (core_rst_port_n && !core_port_past) begin
      assume (core_low_fast >= 3'd4 && core_low_slow >= 3'd4);
    end
    if (fabric_rst_port_n && !fabric_port_past) begin
      assume (fabric_low_fast >= 3'd4 && fabric_low_slow >= 3'd4);
    end
  end

  // RESET SYNCHRONISERS
  // As at the top: each port into both domains, and each side of the FIFO
  // takes the AND of the two in its own clock.
  wire core_in_fast;
  wire core_in_slow;
  wire fabric_in_fast;
  wire fabric_in_slow;

  tfu_reset_sync u_core_fast (.clk(fast_clk), .rst_in_n(core_rst_port_n), .rst_n(core_in_fast));
  tfu_reset_sync u_core_slow (.clk(slow_clk), .rst_in_n(core_rst_port_n), .rst_n(core_in_slow));
  tfu_reset_sync u_fabric_fast (.clk(fast_clk), .rst_in_n(fabric_rst_port_n), .rst_n(fabric_in_fast));
  tfu_reset_sync u_fabric_slow (.clk(slow_clk), .rst_in_n(fabric_rst_port_n), .rst_n(fabric_in_slow));

  wire fast_side_rst_n = core_in_fast && fabric_in_fast;
  wire slow_side_rst_n = core_in_slow && fabric_in_slow;

  // The command FIFO is written on hclk and read on core_clk, the response
  // FIFO the other way round.
  wire wr_clk   = WRITE_FAST ? fast_clk : slow_clk;
  wire rd_clk   = WRITE_FAST ? slow_clk : fast_clk;
  wire wr_rise  = WRITE_FAST ? fast_rise : slow_rise;
  wire rd_rise  = WRITE_FAST ? slow_rise : fast_rise;
  wire wr_rst_n = WRITE_FAST ? fast_side_rst_n : slow_side_rst_n;
  wire rd_rst_n = WRITE_FAST ? slow_side_rst_n : fast_side_rst_n;

  // UNIT UNDER PROOF
  wire       wr_full;
  wire       rd_valid;
  wire [1:0] wr_slot;
  wire [1:0] rd_slot;
  wire [2:0] wr_gray_at_rd;
  wire [2:0] rd_gray_at_wr;
  wire       wr_running;
  wire       rd_running;

  tfu_async_fifo_probe u_probe (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_en         (wr_en),
    .wr_full       (wr_full),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_en         (rd_en),
    .rd_valid      (rd_valid),
    .wr_slot       (wr_slot),
    .rd_slot       (rd_slot),
    .wr_gray_at_rd (wr_gray_at_rd),
    .rd_gray_at_wr (rd_gray_at_wr),
    .wr_running    (wr_running),
    .rd_running    (rd_running)
  );

  // ARMED
  // Every flop of the FIFO and of the synchronisers starts at any value.
  // The proof judges from the step at which the first core reset has held
  // its port low for three edges of each clock, so that both sides are in
  // reset whatever the synchronisers started with.
  reg  armed_seen = 1'b0;
  wire armed = armed_seen || (core_low_fast >= 3'd3 && core_low_slow >= 3'd3);

  always @($global_clock) begin
    armed_seen <= armed;
  end

  initial assume (!core_rst_port_n);

  // With LONG_FIRST_RESET the power-up values are gone before traffic
  // starts, so only resets in mid-traffic remain.
  reg first_done = 1'b0;

  always @($global_clock) begin
    first_done <= first_done || core_rst_port_n;
  end

  always @* begin
    if (LONG_FIRST_RESET && !first_done && core_rst_port_n) begin
      assume (core_low_slow >= 3'd7);
    end
  end

  // Pushes and pops come only from logic out of reset, as at the top, and
  // only once it has been reset.
  always @* begin
    if (!armed) begin
      assume (!wr_en && !rd_en);
    end
    if (!wr_rst_n) begin
      assume (!wr_en);
    end
    if (!rd_rst_n) begin
      assume (!rd_en);
    end
  end

  // STEP BEFORE EACH EDGE
  // Flops take the values of the step before their clock edge.
  reg       wr_running_past = 1'b0;
  reg       rd_running_past = 1'b0;
  reg       push_past = 1'b0;
  reg       pop_past = 1'b0;
  reg [1:0] wr_slot_past = 2'd0;
  reg [1:0] rd_slot_past = 2'd0;
  reg [2:0] wr_gray_at_rd_past = 3'd0;
  reg [2:0] rd_gray_at_wr_past = 3'd0;

  always @($global_clock) begin
    wr_running_past <= wr_running;
    rd_running_past <= rd_running;
    push_past <= wr_en && !wr_full;
    pop_past <= rd_en && rd_valid;
    wr_slot_past <= wr_slot;
    rd_slot_past <= rd_slot;
    wr_gray_at_rd_past <= wr_gray_at_rd;
    rd_gray_at_wr_past <= rd_gray_at_wr;
  end

  // Steps from one Gray pointer value forward to another, modulo 8. A
  // pointer seen through a synchroniser may move on by several steps
  // between samples of a slower clock, at most the FIFO's four entries, and
  // never back.
  function [2:0] gray_ahead(input [2:0] from, input [2:0] to);
    reg [2:0] from_binary;
    reg [2:0] to_binary;
    begin
      from_binary = {from[2], from[2] ^ from[1], from[2] ^ from[1] ^ from[0]};
      to_binary = {to[2], to[2] ^ to[1], to[2] ^ to[1] ^ to[0]};
      gray_ahead = to_binary - from_binary;
    end
  endfunction

  // WORDS
  // fresh: the slot holds a word pushed and not yet popped. calm: no reset
  // has reached either side since that push. A pop in calm follows the
  // last pop's slot.
  reg [3:0] fresh = 4'd0;
  reg [3:0] calm = 4'd0;
  reg [1:0] last_pop_slot = 2'd0;
  reg       pop_calm = 1'b0;

  wire push = wr_rise && push_past;
  wire pop = rd_rise && pop_past;
  wire any_reset = !wr_rst_n || !rd_rst_n;
  wire [3:0] push_mask = push ? (4'd1 << wr_slot_past) : 4'd0;
  wire [3:0] pop_mask = pop ? (4'd1 << rd_slot_past) : 4'd0;

  always @($global_clock) begin
    fresh <= (fresh & ~pop_mask) | push_mask;
    calm <= any_reset ? 4'd0 : (calm | push_mask);
    if (pop) begin
      last_pop_slot <= rd_slot_past;
    end
    pop_calm <= !any_reset && (pop_calm || pop);
  end

  // One transfer is in flight at a time: the slave pushes a command only
  // once the last response is taken, and the core side pushes one response
  // for each command. So a push waits until every word written since the
  // last reset has been popped.
  reg in_flight = 1'b0;

  always @($global_clock) begin
    if (!wr_rst_n && !rd_rst_n) begin
      in_flight <= 1'b0;
    end else if (push) begin
      in_flight <= 1'b1;
    end else if (pop) begin
      in_flight <= 1'b0;
    end
  end

  always @* begin
    if (wr_en) begin
      assume (!in_flight);
    end
  end

  // PROPERTIES
  reg armed_past = 1'b0;

  always @($global_clock) begin
    armed_past <= armed;
  end

  always @* if (armed_past) begin
    if (rd_rise && rd_running_past) begin
      read_side_gray_step: assert (gray_ahead(wr_gray_at_rd_past, wr_gray_at_rd) <= 3'd4);
    end
    if (wr_rise && wr_running_past) begin
      write_side_gray_step: assert (gray_ahead(rd_gray_at_wr_past, rd_gray_at_wr) <= 3'd4);
    end
    if (pop) begin
      pop_takes_unread_word: assert (fresh[rd_slot_past]);
      if (pop_calm) begin
        pop_in_order: assert (rd_slot_past == last_pop_slot + 2'd1);
      end
    end
    if (push) begin
      push_keeps_unread_word: assert (!(fresh[wr_slot_past] && calm[wr_slot_past]));
    end
  end

endmodule
