// ============================================================================
// ceq_reset_tb.sv : four-state check of control outputs after reset
// ============================================================================

module ceq_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECK_CYCLES = 400;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic tck  = 1'b0;

  initial begin
    #1.0;
    forever #3.2258 clk = ~clk;
  end

  initial begin
    #2.3;
    forever #4.8077 hclk = ~hclk;
  end

  initial begin
    #7.1;
    forever #25.0 tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Device with every input held at a known idle value
  // --------------------------------------------------------------------------

  logic        rst_n;
  logic        hresetn;
  logic        trst_n;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [23:0] chp0_data;
  logic        chp0_valid;
  logic        chp0_sof;
  logic [23:0] chp1_data;
  logic        chp1_valid;
  logic        chp1_sof;
  logic        tap_tdo;
  logic [7:0]  scan_out;

  ceq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_sof     (1'b0),
    .smp_data    (96'h0),
    .chp0_data   (chp0_data),
    .chp0_valid  (chp0_valid),
    .chp0_sof    (chp0_sof),
    .chp0_ready  (1'b1),
    .chp1_data   (chp1_data),
    .chp1_valid  (chp1_valid),
    .chp1_sof    (chp1_sof),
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
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_sel     (1'b0),
    .tap_capture (1'b0),
    .tap_shift   (1'b0),
    .tap_update  (1'b0),
    .tap_tdi     (1'b0),
    .tap_tdo     (tap_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  wire [14:0] control = {hreadyout, hresp, chp0_valid, chp0_sof, chp1_valid, chp1_sof, tap_tdo,
                         scan_out};

  int failures = 0;

  task automatic check(input string when);
    if ($isunknown(control)) begin
      failures++;
      $error("%s: control outputs %b (hreadyout hresp chp0_valid chp0_sof chp1_valid chp1_sof tap_tdo scan_out)",
             when, control);
    end
  endtask

  // Resets asserted from time zero, released one by one
  initial begin
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    #200;
    check("during reset");
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check("after reset");
    end
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d cycles with unknown control outputs", failures);
    end
    $finish;
  end

endmodule
