// ============================================================================
// ceq_out.sv : chip accumulators, rounding and output FIFOs
// ============================================================================

module ceq_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        aligned,
  input  logic        set_valid,
  input  logic [4:0]  set_shift [2],
  input  logic        sum_valid,
  input  logic        sum_carrier,
  input  logic        sum_first,
  input  logic        sum_last,
  input  logic        sum_sof,
  input  logic [31:0] sum_re,
  input  logic [31:0] sum_im,
  output logic [23:0] chp0_data,
  output logic        chp0_valid,
  output logic        chp0_sof,
  input  logic        chp0_ready,
  output logic [23:0] chp1_data,
  output logic        chp1_valid,
  output logic        chp1_sof,
  input  logic        chp1_ready,
  output logic [1:0]  ev_fifo_ovf
);
  assign chp0_data = '0;
  assign chp0_valid = 1'b0;
  assign chp0_sof = 1'b0;
  assign chp1_data = '0;
  assign chp1_valid = 1'b0;
  assign chp1_sof = 1'b0;
  assign ev_fifo_ovf = '0;
endmodule
