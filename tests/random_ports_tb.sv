// ============================================================================
// random_ports_tb.sv : registers behind the retimed list under random port traffic
// ============================================================================
//
// Drives every input of ceq with a fresh random value on each falling edge of
// its clock, with scan_en held at 0 and the three resets released after one
// pulse, and counts how often a sample of the registers that the sign-off
// configuration lists as retimed changes over 20,000 clk cycles. It measures
// how far random port traffic reaches into the scheduler and the lanes; it
// judges nothing in the design. The RTL's own input-protocol assertions fire
// under such traffic and are counted, not stopped on.
//
// The run prints one RANDOM line with the seed and the counts.

module random_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 20000;

  // --------------------------------------------------------------------------
  // Clocks and resets (periods of design.json)
  // --------------------------------------------------------------------------

  logic clk = 1'b0, hclk = 1'b0, tck = 1'b0;
  logic rst_n = 1'b0, hresetn = 1'b0, trst_n = 1'b0;

  always #3.2258 clk  = ~clk;
  always #4.8077 hclk = ~hclk;
  always #25.0   tck  = ~tck;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        smp_valid, smp_sof, chp0_ready, chp1_ready, test_mode;
  logic [95:0] smp_data;
  logic        hsel, hwrite, hready;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic [2:0]  hsize, hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        tap_sel, tap_capture, tap_shift, tap_update, tap_tdi;
  logic [7:0]  scan_in;

  logic [23:0] chp0_data, chp1_data;
  logic        chp0_valid, chp0_sof, chp1_valid, chp1_sof;
  logic        hreadyout, hresp, tap_tdo;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;

  ceq dut (.*, .scan_en(1'b0));

  always @(negedge clk) begin
    smp_valid  <= 1'($urandom);
    smp_sof    <= 1'($urandom);
    smp_data   <= {$urandom, $urandom, $urandom};
    chp0_ready <= 1'($urandom);
    chp1_ready <= 1'($urandom);
    test_mode  <= 1'($urandom);
    scan_in    <= 8'($urandom);
  end

  always @(negedge hclk) begin
    hsel   <= 1'($urandom);
    haddr  <= 12'($urandom);
    htrans <= 2'($urandom);
    hwrite <= 1'($urandom);
    hsize  <= 3'($urandom);
    hburst <= 3'($urandom);
    hprot  <= 4'($urandom);
    hwdata <= $urandom;
    hready <= 1'($urandom);
  end

  always @(negedge tck) begin
    tap_sel     <= 1'($urandom);
    tap_capture <= 1'($urandom);
    tap_shift   <= 1'($urandom);
    tap_update  <= 1'($urandom);
    tap_tdi     <= 1'($urandom);
  end

  // --------------------------------------------------------------------------
  // Counts after reset: changes of a sample of the retimed registers
  // --------------------------------------------------------------------------

  typedef logic [$bits(dut.g_pair[0].g_lane[0].u_lane.ctl_q)-1:0] ctl_t;
  typedef logic [$bits(dut.u_sched.lane_ctl[0])-1:0]               lane_ctl_t;

  ctl_t      ctl_prev;
  lane_ctl_t lane_ctl_prev;
  logic      fresh_prev, sof_prev;
  int        ctl_moves, lane_ctl_moves, fresh_moves, sof_moves, chips, writes;
  logic      counting = 1'b0;

  always @(posedge clk) begin
    if (counting) begin
      ctl_moves      += int'(dut.g_pair[0].g_lane[0].u_lane.ctl_q !== ctl_prev);
      lane_ctl_moves += int'(dut.u_sched.lane_ctl[0] !== lane_ctl_prev);
      fresh_moves    += int'(dut.u_est.engine_fresh !== fresh_prev);
      sof_moves      += int'(dut.u_out.head_sof[0] !== sof_prev);
      chips          += int'(chp0_valid === 1'b1 && chp0_ready === 1'b1);
    end
    ctl_prev      <= dut.g_pair[0].g_lane[0].u_lane.ctl_q;
    lane_ctl_prev <= dut.u_sched.lane_ctl[0];
    fresh_prev    <= dut.u_est.engine_fresh;
    sof_prev      <= dut.u_out.head_sof[0];
  end

  always @(posedge hclk) begin
    if (counting) writes += int'(hsel && htrans[1] && hwrite && hready);
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #100.0;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    trst_n  = 1'b1;
    repeat (8) @(posedge clk);
    counting = 1'b1;
    repeat (CYCLES) @(posedge clk);
    $display("RANDOM seed %0d cycles %0d: lane 0 ctl_q %0d, sched lane_ctl[0] %0d, est engine_fresh %0d, out head_sof[0] %0d changes; %0d chips out, %0d AHB write beats",
             seed, CYCLES, ctl_moves, lane_ctl_moves, fresh_moves, sof_moves, chips, writes);
    $finish;
  end

endmodule
