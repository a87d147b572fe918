// AHB-Lite slave on hclk: each transfer crosses to the core as one command.
module tfu_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,      // hresetn port, released synchronously to hclk
  input  logic        core_rst_n,  // core reset, synchronised to hclk

  // AHB-LITE
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,       // byte lanes unused: every access is a word
  input  logic [1:0]  htrans,      // SEQ and NONSEQ are treated alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // COMMAND FIFO WRITE SIDE
  output logic        cmd_push,
  output logic [42:0] cmd_data,    // {write, word address, write data}
  input  logic        cmd_full,

  // RESPONSE FIFO READ SIDE
  output logic        resp_pop,
  input  logic [31:0] resp_data,
  input  logic        resp_valid
);

  typedef enum logic [2:0] {
    IDLE,
    PUSH,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        start;
  logic        size_ok;
  logic        write_q;
  logic [9:0]  word_q;

  // ADDRESS PHASE
  assign start   = hsel && hready && htrans[1];
  assign size_ok = hsize == 3'd2;

  always_ff @(posedge hclk) begin
    if (start) begin
      write_q <= hwrite;
      word_q  <= haddr[11:2];
    end
  end

  // DATA PHASE
  // A transfer that is waiting when the core side enters reset gets an ERROR:
  // its command has been dropped from the FIFO and no response will come.
  assign cmd_push = state == PUSH && core_rst_n && !cmd_full;
  assign cmd_data = {write_q, word_q, hwdata};
  assign resp_pop = state == WAIT && core_rst_n && resp_valid;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE,
        ERROR_LAST: begin
          if (start && (!size_ok || !core_rst_n)) begin
            state     <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (start) begin
            state     <= PUSH;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
        PUSH: begin
          if (!core_rst_n) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!cmd_full) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_rst_n) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (resp_valid) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state     <= ERROR_LAST;
          hreadyout <= 1'b1;
        end
        default: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (resp_pop) begin
      hrdata <= resp_data;
    end
  end

endmodule
