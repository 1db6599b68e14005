// ============================================================================
// ceq_tb_ahb.sv : AHB-Lite master with response checks
// ============================================================================

module ceq_tb_ahb #(
  parameter int REG_WAIT_MAX    = 0,
  parameter int WINDOW_WAIT_MAX = 41,
  parameter int ERROR_WAIT_MAX  = 38
) (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int HANG_CYCLES    = 4000;

  // Expected outcome of a transfer
  localparam int REGISTER = 0;
  localparam int OKAY     = 1;
  localparam int ERROR    = 2;
  localparam int EITHER   = 3;

  // Outcome of the last transfer
  bit          error;
  bit          hung;
  bit          aborted;
  bit          protocol;
  int          waits;
  logic [31:0] rdata;

  int    errors = 0;
  string first_error = "";

  initial begin
    bus_idle();
  end

  task automatic bus_idle();
    hsel   <= 1'b0;
    haddr  <= '0;
    htrans <= IDLE;
    hwrite <= 1'b0;
    hsize  <= 3'd2;
    hburst <= 3'd0;
    hprot  <= 4'b0011;
    hwdata <= '0;
  endtask

  function automatic void report(input string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
    end
    if (errors <= 20) begin
      $display("AHB ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Requests from the test, served one at a time by a single process
  // --------------------------------------------------------------------------

  bit          command_write;
  logic [11:0] command_address;
  logic [2:0]  command_size;
  logic [31:0] command_wdata;
  bit          command_now;
  int          command_expect;
  int          command_extra;
  logic [31:0] command_value;
  logic [31:0] command_mask;
  string       command_what;
  int          requests    = 0;
  int          completions = 0;
  event        requested;
  event        completed;

  // now = 1 drives the address phase without waiting for an edge; a read is
  // compared with value under mask; extra adds to the wait bound
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input int expect_outcome, input logic [2:0] size = 3'd2, input bit now = 1'b0,
                          input logic [31:0] value = '0, input logic [31:0] mask = '0,
                          input string what = "", input int extra = 0);
    int ticket;
    command_write   = write;
    command_address = address;
    command_size    = size;
    command_wdata   = wdata;
    command_now     = now;
    command_expect  = expect_outcome;
    command_value   = value;
    command_mask    = mask;
    command_what    = what;
    command_extra   = extra;
    requests++;
    ticket = requests;
    -> requested;
    while (completions < ticket) begin
      @(completed);
    end
  endtask

  initial begin
    forever begin
      while (requests == completions) begin
        @(requested);
      end
      perform(command_write, command_address, command_size, command_wdata, command_now);
      judge(command_write, command_address, command_expect, command_extra, command_value,
            command_mask, command_what);
      completions++;
      -> completed;
    end
  end

  // --------------------------------------------------------------------------
  // Outcome against the expectation and the wait bounds
  // --------------------------------------------------------------------------

  task automatic judge(input bit write, input logic [11:0] address, input int expect_outcome,
                       input int extra, input logic [31:0] value, input logic [31:0] mask,
                       input string what);
    string access;
    int bound;
    access = $sformatf("%s %03h%s%s", write ? "write" : "read", address, what == "" ? "" : " for ",
                       what);
    if (hung) begin
      report($sformatf("%s never completed", access));
      return;
    end
    if (aborted) begin
      return;
    end
    if (!protocol) begin
      report($sformatf("%s: response breaks the two-cycle ERROR rule or is unknown", access));
    end
    case (expect_outcome)
      REGISTER: bound = REG_WAIT_MAX;
      OKAY:     bound = WINDOW_WAIT_MAX;
      ERROR:    bound = ERROR_WAIT_MAX + 1;
      default:  bound = WINDOW_WAIT_MAX + ERROR_WAIT_MAX;
    endcase
    bound += extra;
    if ((expect_outcome == REGISTER || expect_outcome == OKAY) && error) begin
      report($sformatf("%s got ERROR", access));
    end else if (expect_outcome == ERROR && !error) begin
      report($sformatf("%s got OKAY, expected ERROR", access));
    end else if (waits > bound) begin
      report($sformatf("%s took %0d wait states, bound %0d", access, waits, bound));
    end
    if (!write && !error && mask != 0 && (rdata & mask) !== (value & mask)) begin
      report($sformatf("%s reads %08h, expected %08h under mask %08h", access, rdata, value, mask));
    end
  endtask

  // --------------------------------------------------------------------------
  // One transfer
  // --------------------------------------------------------------------------

  task automatic perform(input bit write, input logic [11:0] address, input logic [2:0] size,
                         input logic [31:0] wdata, input bit now);
    bit first_error = 1'b0;

    error    = 1'b0;
    hung     = 1'b0;
    aborted  = 1'b0;
    protocol = 1'b1;
    waits    = 0;
    rdata    = 'x;

    if (!now) begin
      @(negedge hclk);
    end
    hsel   <= 1'b1;
    htrans <= NONSEQ;
    haddr  <= address;
    hwrite <= write;
    hsize  <= size;
    hburst <= 3'd0;
    hprot  <= 4'b0011;

    // Address phase ends at the rising edge where hreadyout is high
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (!hresetn) begin
        aborted = 1'b1;
        bus_idle();
        return;
      end
      if (waits > HANG_CYCLES) begin
        hung = 1'b1;
        bus_idle();
        return;
      end
    end
    @(negedge hclk);
    hsel   <= 1'b0;
    htrans <= IDLE;
    hwdata <= write ? wdata : 32'h0;

    // Data phase
    forever begin
      if (!hresetn) begin
        aborted = 1'b1;
        bus_idle();
        return;
      end
      if ($isunknown({hreadyout, hresp})) begin
        protocol = 1'b0;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1) begin
          error = 1'b1;
          if (!first_error) begin
            protocol = 1'b0;
          end
        end else if (first_error) begin
          protocol = 1'b0;
        end
        rdata = hrdata;
        break;
      end
      if (hresp === 1'b1) begin
        first_error = 1'b1;
      end else if (first_error) begin
        protocol = 1'b0;
      end
      waits++;
      if (waits > HANG_CYCLES) begin
        hung = 1'b1;
        bus_idle();
        return;
      end
      @(negedge hclk);
    end
  endtask

endmodule
