`timescale 1ns/1fs

// Counts the cycles in which one output is unknown. The result line comes
// after CYCLES checked cycles, or at the rise of `stop` when CYCLES is 0.
module xprop_watch #(
  parameter string NAME   = "",
  parameter int    WIDTH  = 1,
  parameter int    CYCLES = 200
) (
  input logic             clock,
  input logic             enable,
  input logic             stop,
  input logic [WIDTH-1:0] value,
  output logic            done
);

  int checked = 0;
  int unknown = 0;
  int first_unknown = -1;
  realtime first_time = 0;
  logic [WIDTH-1:0] first_value;

  initial begin
    done = 1'b0;
  end

  task automatic report();
    if (checked == 0) begin
      $display("FAIL %0s: no cycle checked", NAME);
    end else if (unknown == 0) begin
      $display("PASS %0s: known in each of %0d cycles", NAME, checked);
    end else begin
      $display("FAIL %0s: unknown in %0d of %0d cycles, first in cycle %0d at %0.3f ns (%b)",
               NAME, unknown, checked, first_unknown, first_time, first_value);
    end
    done = 1'b1;
  endtask

  // Registered outputs are sampled in the middle of each cycle.
  always @(negedge clock) begin
    if (enable && !done && !stop) begin
      if ($isunknown(value)) begin
        unknown = unknown + 1;
        if (first_unknown < 0) begin
          first_unknown = checked;
          first_time = $realtime;
          first_value = value;
        end
      end
      checked = checked + 1;
      if (CYCLES > 0 && checked == CYCLES) begin
        report();
      end
    end
  end

  always @(posedge stop) begin
    if (CYCLES == 0 && !done) begin
      report();
    end
  end

endmodule
