// ============================================================================
// ceq_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

module ceq_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam real SHIFT_HALF    = 20.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  EXTRA_CYCLES  = 64;
  localparam int  RANDOM_CYCLES = SCAN_LONGEST + EXTRA_CYCLES;
  localparam int  FLUSH_CYCLES  = SCAN_LONGEST + EXTRA_CYCLES;
  localparam int  SHIFT_CYCLES  = RANDOM_CYCLES + FLUSH_CYCLES;

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------

  // The tester drives clk and hclk from one generator at 40 ns. A lag of hclk
  // behind clk (+hclk_lag_ns, negative for a lead) exercises the lockup latch.
  logic shift_clock = 1'b0;
  logic clk         = 1'b0;
  logic hclk        = 1'b0;
  real  hclk_lag    = 0.0;

  initial begin
    void'($value$plusargs("hclk_lag_ns=%f", hclk_lag));
    if (hclk_lag >= SHIFT_HALF || hclk_lag <= -SHIFT_HALF) begin
      $fatal(1, "hclk lag of %0.1f ns is not within half a shift period", hclk_lag);
    end
    forever #SHIFT_HALF shift_clock = ~shift_clock;
  end

  always @(shift_clock) begin
    clk  <= #(hclk_lag < 0.0 ? -hclk_lag : 0.0) shift_clock;
    hclk <= #(hclk_lag > 0.0 ? hclk_lag : 0.0) shift_clock;
  end

  // --------------------------------------------------------------------------
  // Device in shift mode
  // --------------------------------------------------------------------------

  logic                   rst_n   = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   trst_n  = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  ceq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_sof     (1'b0),
    .smp_data    (96'h0),
    .chp0_data   (),
    .chp0_valid  (),
    .chp0_sof    (),
    .chp0_ready  (1'b1),
    .chp1_data   (),
    .chp1_valid  (),
    .chp1_sof    (),
    .chp1_ready  (1'b1),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       (12'h000),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'd2),
    .hburst      (3'd0),
    .hprot       (4'b0011),
    .hwdata      (32'h0),
    .hready      (1'b1),
    .hreadyout   (),
    .hresp       (),
    .hrdata      (),
    .tck         (1'b0),
    .trst_n      (trst_n),
    .tap_sel     (1'b0),
    .tap_capture (1'b0),
    .tap_shift   (1'b0),
    .tap_update  (1'b0),
    .tap_tdi     (1'b0),
    .tap_tdo     (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------

  logic [SCAN_CHAINS-1:0] driven [SHIFT_CYCLES];
  int                     compared   [SCAN_CHAINS];
  int                     mismatches [SCAN_CHAINS];
  int                     unknown    [SCAN_CHAINS];
  int                     first_bad  [SCAN_CHAINS];
  int                     reset_ones [SCAN_CHAINS];
  int                     reset_x    [SCAN_CHAINS];
  int                     failed;

  function automatic logic [SCAN_CHAINS-1:0] next_bits(input int cycle);
    if (cycle < RANDOM_CYCLES) begin
      return SCAN_CHAINS'($urandom);
    end
    return ((cycle - RANDOM_CYCLES) % 4 < 2) ? '0 : '1;
  endfunction

  initial begin
    foreach (compared[chain]) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      first_bad[chain]  = -1;
      reset_ones[chain] = 0;
      reset_x[chain]    = 0;
    end

    // Resets act straight from their pins while test_mode is high
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    trst_n  = 1'b1;

    // Bit c of the stream reaches scan_out after c + length rising edges,
    // so each output is sampled and the next input driven at the falling edge
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle < SCAN_LENGTH[chain]) begin
          reset_ones[chain] += (scan_out[chain] === 1'b1);
          reset_x[chain]    += $isunknown(scan_out[chain]);
        end else begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== (driven[cycle - SCAN_LENGTH[chain]][chain] ^ SCAN_INVERT[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end
      driven[cycle] = next_bits(cycle);
      scan_in       = driven[cycle];
    end

    // Per-chain result
    failed = 0;
    $display("chain  length  compared  mismatches  unknown  first bad  after reset 0/1/X  result");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      bit bad;
      bad = mismatches[chain] != 0 || compared[chain] < SCAN_LENGTH[chain] + EXTRA_CYCLES;
      failed += bad;
      $display("%5d  %6d  %8d  %10d  %7d  %9s  %17s  %s", chain, SCAN_LENGTH[chain], compared[chain],
               mismatches[chain], unknown[chain], (first_bad[chain] < 0) ? "-" : $sformatf("%0d", first_bad[chain]),
               $sformatf("%0d/%0d/%0d", SCAN_LENGTH[chain] - reset_ones[chain] - reset_x[chain], reset_ones[chain],
                         reset_x[chain]),
               bad ? "FAIL" : "pass");
    end
    $display("shifted %0d cycles, %0d random then %0d of 0011, hclk lag %0.1f ns",
             SHIFT_CYCLES, RANDOM_CYCLES, FLUSH_CYCLES, hclk_lag);

    if (failed != 0) begin
      $error("%0d of %0d scan chains failed", failed, SCAN_CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
