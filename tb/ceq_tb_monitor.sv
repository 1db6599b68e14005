// ============================================================================
// ceq_tb_monitor.sv : chip port checker with ready patterns
// ============================================================================

module ceq_tb_monitor #(
  parameter int CARRIER = 0,
  parameter int CHIPS   = 8192
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic [23:0] data,
  input  logic        valid,
  input  logic        sof,
  output logic        ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // Record fields
  localparam int END_BIT      = 63;
  localparam int SEGMENT_BIT  = 62;
  localparam int OPTIONAL_BIT = 61;
  localparam int SOF_BIT      = 60;

  // Ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  logic [63:0] expected [CHIPS];
  longint      take_cycle [CHIPS];
  bit          matched [CHIPS];
  longint      takes [$];

  int  position;
  int  errors;
  int  unchecked;
  int  taken;
  int  ready_mode;
  bit  armed;
  bit  verbose;
  string first_error;

  // Held chip while valid is high and ready low
  bit          holding;
  logic [23:0] held_data;
  logic        held_sof;

  initial begin
    ready      = 1'b1;
    ready_mode = READY_HIGH;
    armed      = 1'b0;
    position   = 0;
    errors     = 0;
    unchecked  = 0;
    taken      = 0;
    holding    = 1'b0;
    first_error = "";
    verbose    = $test$plusargs("verbose");
  end

  // Chips taken in the half-open cycle window [from, to), compared or not
  function automatic int taken_between(input longint from, input longint to);
    int count = 0;
    foreach (takes[i]) begin
      if (takes[i] >= from && takes[i] < to) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic load(input string file);
    for (int i = 0; i < CHIPS; i++) begin
      expected[i]   = '0;
      take_cycle[i] = 0;
      matched[i]    = 1'b0;
    end
    expected[0][END_BIT] = 1'b1;
    $readmemh(file, expected);
    position = 0;
  endtask

  function automatic void report(input string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
    end
    if (errors <= 8) begin
      $display("MISMATCH carrier %0d cycle %0d: %s", CARRIER, cycle, text);
    end
  endfunction

  function automatic string describe(input logic [63:0] record);
    return $sformatf("chip %0d (record of word %0d) %06h sof %0d", record[39:24],
                     record[59:40], record[23:0], record[SOF_BIT]);
  endfunction

  // --------------------------------------------------------------------------
  // Compare one taken chip
  // --------------------------------------------------------------------------

  function automatic void take(input logic [23:0] chip, input logic chip_sof);
    taken++;
    takes.push_back(cycle);
    if (verbose) begin
      $display("carrier %0d cycle %0d chip %06h sof %0d", CARRIER, cycle, chip, chip_sof);
    end
    forever begin
      logic [63:0] record;
      record = expected[position];
      if (record[END_BIT]) begin
        if (record[0]) begin
          unchecked++;
        end else begin
          report($sformatf("unexpected chip %06h sof %0d after the last expected one", chip, chip_sof));
        end
        return;
      end
      if (record[23:0] == chip && record[SOF_BIT] == chip_sof) begin
        take_cycle[position] = cycle;
        matched[position] = 1'b1;
        position++;
        return;
      end
      if (record[OPTIONAL_BIT]) begin
        while (expected[position][OPTIONAL_BIT] && !expected[position][END_BIT]) begin
          position++;
        end
        continue;
      end
      report($sformatf("got %06h sof %0d, expected %s", chip, chip_sof, describe(record)));
      position++;
      return;
    end
  endfunction

  // Every expected chip that is not optional must have come
  function automatic void finish();
    int missing = 0;
    int first = -1;
    for (int i = position; !expected[i][END_BIT]; i++) begin
      if (!expected[i][OPTIONAL_BIT]) begin
        missing++;
        if (first < 0) begin
          first = i;
        end
      end
    end
    if (missing > 0) begin
      report($sformatf("%0d expected chips never came, first %s", missing, describe(expected[first])));
    end
    if (unchecked > 0) begin
      report($sformatf("%0d chips came with no model vectors to compare", unchecked));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Port sampling at the falling edge, ready for the next cycle
  // --------------------------------------------------------------------------

  // The ready driven here is the one that the next rising edge samples, so
  // the chip on the port now is taken at that edge when both are high.
  always @(negedge clk) begin
    logic next_ready;
    case (ready_mode)
      READY_LOW:    next_ready = 1'b0;
      READY_RANDOM: next_ready = 1'($urandom_range(0, 1));
      default:      next_ready = 1'b1;
    endcase
    ready <= next_ready;

    if (armed) begin
      if ($isunknown(valid)) begin
        report("chp_valid unknown");
      end else if (valid) begin
        if (holding && (data !== held_data || sof !== held_sof)) begin
          report($sformatf("queued chip changed from %06h to %06h while valid", held_data, data));
        end
        if (next_ready) begin
          take(data, sof);
          holding = 1'b0;
        end else begin
          holding   = 1'b1;
          held_data = data;
          held_sof  = sof;
        end
      end else if (holding) begin
        report("chp_valid fell before the chip was taken");
        holding = 1'b0;
      end
    end
  end

endmodule
