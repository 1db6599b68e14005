// ============================================================================
// ceq_tb_tap.sv : TAP controller side of the MBIST user register
// ============================================================================

module ceq_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tap_sel,
  output logic tap_capture,
  output logic tap_shift,
  output logic tap_update,
  output logic tap_tdi,
  input  logic tap_tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DR_W = 32;

  realtime     update_time;
  logic [31:0] captured;
  bit          aborted;

  initial begin
    tap_sel     = 1'b0;
    tap_capture = 1'b0;
    tap_shift   = 1'b0;
    tap_update  = 1'b0;
    tap_tdi     = 1'b0;
  end

  task automatic idle();
    tap_capture <= 1'b0;
    tap_shift   <= 1'b0;
    tap_update  <= 1'b0;
    tap_tdi     <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Capture-DR, 32 Shift-DR cycles, Exit1-DR, optionally Update-DR
  // --------------------------------------------------------------------------

  // Controls change at the falling edge and act at the next rising edge, as
  // ceq_tapdr captures, shifts and updates on the rising edge that ends each
  // state. With now = 1 the capture cycle starts at once, for an access right
  // after trst_n.
  task automatic scan(input logic [31:0] din, input bit update, input bit now);
    aborted = 1'b0;
    captured = 'x;
    if (!now) begin
      @(negedge tck);
    end
    tap_sel     <= 1'b1;
    tap_capture <= 1'b1;
    tap_shift   <= 1'b0;
    tap_update  <= 1'b0;

    for (int i = 0; i < DR_W; i++) begin
      @(negedge tck);
      if (!trst_n) begin
        aborted = 1'b1;
        idle();
        return;
      end
      captured[i] = tap_tdo;
      tap_capture <= 1'b0;
      tap_shift   <= 1'b1;
      tap_tdi     <= din[i];
    end

    @(negedge tck);
    tap_shift <= 1'b0;
    @(negedge tck);
    tap_update <= update;
    @(negedge tck);
    if (update) begin
      update_time = $realtime;
    end
    tap_update <= 1'b0;
  endtask

endmodule
