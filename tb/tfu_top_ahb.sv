module tfu_top_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        enable,          // low until the first reset has acted
  // AHB-Lite
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  // Status
  output logic        busy
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam real DRIVE_NS = 0.1;

  int unsigned reset_cycles;

  // Record of the last transfer: the edge that sampled its address phase,
  // the edge that ended its data phase, and whether an ERROR had its two
  // cycles. `transfer_pair` fills index 0 and 1 for its two transfers.
  realtime sampled_at [2];
  realtime ended_at [2];
  logic    error_shape_ok [2];
  string   case_name;               // the test and case, for the failure messages

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    busy = 1'b0;
    reset_cycles = 0;
    case_name = "";
    for (int i = 0; i < 2; i++) begin
      sampled_at[i] = 0;
      ended_at[i] = 0;
      error_shape_ok[i] = 1'b1;
    end
  end

  // FABRIC RESET
  // While hresetn is low the slave shows hreadyout high; the second and
  // third edges may still see the synchroniser releasing.
  always @(posedge hclk) begin
    if (hresetn) begin
      reset_cycles <= 0;
    end else begin
      reset_cycles <= reset_cycles + 1;
      if (enable && reset_cycles >= 3 && hreadyout !== 1'b1) begin
        $display("BENCH FAIL: hreadyout low during fabric reset");
        $error("AHB: hreadyout low during fabric reset");
      end
    end
  end

  function automatic string prefix();
    if (case_name.len() == 0) begin
      return "";
    end
    return {case_name, ": "};
  endfunction

  // TRANSFER
  // Inputs are sampled at the clock edge and outputs change DRIVE_NS after
  // it, since a task's assignments are not deferred like an always block's.
  // One transfer at a time. `bound` is the longest data phase allowed, in
  // hclk cycles. A transfer cut by hresetn returns with aborted set.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input int unsigned bound, output logic [31:0] read_data,
                          output logic error, output logic aborted);
    int unsigned waited;
    logic held;
    logic previous_resp;
    logic previous_ready;

    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    while (busy) begin
      @(posedge hclk);
    end
    busy = 1'b1;

    // Address phase
    @(posedge hclk);
    while (!hresetn) begin
      @(posedge hclk);
    end
    #(DRIVE_NS);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hresetn && hreadyout !== 1'b1 && waited <= bound);
    sampled_at[0] = $realtime;
    held = hresetn && hreadyout !== 1'b1;
    #(DRIVE_NS);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write ? data : 32'($urandom);
    if (held) begin
      $display("BENCH FAIL: %sAHB transfer at 0x%03h held in its address phase for more than %0d hclk cycles", prefix(), address, bound);
      $error("AHB: %stransfer at 0x%03h held in its address phase for more than %0d hclk cycles", prefix(), address, bound);
      aborted = 1'b1;
      ended_at[0] = $realtime;
      busy = 1'b0;
      return;
    end

    // Data phase
    waited = 0;
    previous_resp = 1'b0;
    previous_ready = 1'b1;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (hreadyout === 1'b1) begin
        error = hresp;
        read_data = hrdata;
        break;
      end
      previous_resp = hresp;
      previous_ready = hreadyout;
      waited++;
      if (waited > bound) begin
        $display("BENCH FAIL: %sAHB transfer at 0x%03h waited more than %0d hclk cycles", prefix(), address, bound);
        $error("AHB: %stransfer at 0x%03h waited more than %0d hclk cycles", prefix(), address, bound);
        aborted = 1'b1;
        break;
      end
    end

    ended_at[0] = $realtime;
    error_shape_ok[0] = !error || previous_resp === 1'b1 && previous_ready === 1'b0;
    if (!aborted && !error_shape_ok[0]) begin
      $display("BENCH FAIL: %sERROR response at 0x%03h is not two cycles long", prefix(), address);
      $error("AHB: %sERROR response at 0x%03h is not two cycles long", prefix(), address);
    end
    #(DRIVE_NS);
    hwdata = 32'($urandom);
    haddr = 12'($urandom);
    busy = 1'b0;
  endtask

  // TRANSFER PAIR
  // Two transfers back to back: the second address phase is driven in the
  // first data phase and is sampled at the edge that ends it. Each phase
  // waits at most `bound` hclk cycles; a transfer that waits longer, or is
  // cut by hresetn, returns with its `hung` bit set, and so does the second
  // when the first hangs.
  task automatic transfer_pair(input logic [1:0] write, input logic [11:0] first_address,
                               input logic [11:0] second_address, input logic [31:0] first_data,
                               input logic [31:0] second_data, input int unsigned bound,
                               output logic [31:0] first_read, output logic [31:0] second_read,
                               output logic [1:0] error, output logic [1:0] hung);
    int unsigned waited;
    logic previous_resp;
    logic previous_ready;

    first_read = '0;
    second_read = '0;
    error = 2'b00;
    hung = 2'b11;
    while (busy) begin
      @(posedge hclk);
    end
    busy = 1'b1;

    // First address phase
    @(posedge hclk);
    #(DRIVE_NS);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = first_address;
    hwrite = write[0];
    hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hresetn === 1'b1 && hreadyout !== 1'b1 && waited <= bound);
    sampled_at[0] = $realtime;
    if (hresetn !== 1'b1 || hreadyout !== 1'b1) begin
      ended_at[0] = $realtime;
      end_pair();
      return;
    end

    // First data phase, second address phase
    #(DRIVE_NS);
    haddr = second_address;
    hwrite = write[1];
    hwdata = write[0] ? first_data : 32'($urandom);
    waited = 0;
    previous_resp = 1'b0;
    previous_ready = 1'b1;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1 || hreadyout === 1'b1 || waited >= bound) begin
        break;
      end
      previous_resp = hresp;
      previous_ready = hreadyout;
      waited++;
    end
    ended_at[0] = $realtime;
    sampled_at[1] = $realtime;
    if (hresetn !== 1'b1 || hreadyout !== 1'b1) begin
      end_pair();
      return;
    end
    hung[0] = 1'b0;
    error[0] = hresp;
    first_read = hrdata;
    error_shape_ok[0] = !hresp || previous_resp === 1'b1 && previous_ready === 1'b0;

    // Second data phase
    #(DRIVE_NS);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write[1] ? second_data : 32'($urandom);
    waited = 0;
    previous_resp = 1'b0;
    previous_ready = 1'b1;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1 || hreadyout === 1'b1 || waited >= bound) begin
        break;
      end
      previous_resp = hresp;
      previous_ready = hreadyout;
      waited++;
    end
    ended_at[1] = $realtime;
    if (hresetn === 1'b1 && hreadyout === 1'b1) begin
      hung[1] = 1'b0;
      error[1] = hresp;
      second_read = hrdata;
      error_shape_ok[1] = !hresp || previous_resp === 1'b1 && previous_ready === 1'b0;
    end
    end_pair();
  endtask

  task automatic end_pair();
    #(DRIVE_NS);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = 32'($urandom);
    haddr = 12'($urandom);
    busy = 1'b0;
  endtask

endmodule
