`timescale 1ns/1fs

// AHB-Lite master for the four-state reset check: one transfer at a time,
// each phase bounded, so that a transfer that does not end is reported and
// the run goes on.
module xprop_ahb (
  input  logic        hclk,

  // AHB-LITE
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  // Outputs change this long after an edge, as a task's writes are not
  // deferred like an always block's.
  localparam real DRIVE_NS = 0.1;

  // RESULT OF THE LAST TRANSFER
  // address_cycles: edges waited for hreadyout high in the address phase.
  // data_cycles: edges from the address-phase sample to the end.
  // shape_ok: an ERROR had hresp high and hreadyout low in its first cycle.
  logic        sampled;
  logic        ended;
  realtime     sampled_at;
  realtime     ended_at;
  int unsigned address_cycles;
  int unsigned data_cycles;
  logic        error;
  logic        shape_ok;
  logic [31:0] read_data;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic clear_result();
    sampled = 1'b0;
    ended = 1'b0;
    sampled_at = 0;
    ended_at = 0;
    address_cycles = 0;
    data_cycles = 0;
    error = 1'bx;
    shape_ok = 1'b0;
    read_data = 'x;
  endtask

  // Address phase: driven now, sampled at the first edge with hreadyout
  // high (hready is hreadyout on this one-slave bus).
  task automatic address_phase(input logic write, input logic [11:0] address, input int unsigned bound);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    do begin
      @(posedge hclk);
      address_cycles++;
    end while (hreadyout !== 1'b1 && address_cycles < bound);
    sampled = hreadyout === 1'b1;
    sampled_at = $realtime;
    #(DRIVE_NS);
    hsel = 1'b0;
    htrans = IDLE;
  endtask

  // Data phase: ends at the first edge with hreadyout high, within bound.
  task automatic data_phase(input logic write, input logic [31:0] data, input int unsigned bound);
    logic previous_ready;
    logic previous_resp;

    hwdata = write ? data : 32'h0;
    previous_ready = 1'b0;
    previous_resp = 1'b0;
    forever begin
      @(posedge hclk);
      data_cycles++;
      if (hreadyout === 1'b1) begin
        ended = 1'b1;
        ended_at = $realtime;
        error = hresp;
        read_data = hrdata;
        shape_ok = hresp === 1'b0 || previous_resp === 1'b1 && previous_ready === 1'b0;
        break;
      end
      if (data_cycles >= bound) begin
        ended_at = $realtime;
        break;
      end
      previous_ready = hreadyout;
      previous_resp = hresp;
    end
    #(DRIVE_NS);
    hwdata = 32'h0;
  endtask

  // A transfer whose address phase is not sampled within bound is
  // withdrawn; one whose data phase does not end within bound is left.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input int unsigned bound);
    clear_result();
    address_phase(write, address, bound);
    if (sampled) begin
      data_phase(write, data, bound);
    end
  endtask

endmodule
