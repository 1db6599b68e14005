// ============================================================================
// ceq_tapdr.sv : MBIST user data register on the TAP
// ============================================================================

module ceq_tapdr (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tap_sel,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        bist_start_tgl,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [20:0] mem_fail
);
  assign tap_tdo = 1'b0;
  assign bist_start_tgl = 1'b0;
endmodule
