// ============================================================================
// ceq_tree.sv : complex adder tree over the lanes
// ============================================================================

module ceq_tree #(
  parameter int LANES = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] prod_re [LANES],
  input  logic [27:0] prod_im [LANES],
  input  logic        tag_valid,
  input  logic        tag_carrier,
  input  logic        tag_first,
  input  logic        tag_last,
  input  logic        tag_sof,
  output logic [31:0] sum_re,
  output logic [31:0] sum_im,
  output logic        out_valid,
  output logic        out_carrier,
  output logic        out_first,
  output logic        out_last,
  output logic        out_sof
);
  assign sum_re = '0;
  assign sum_im = '0;
  assign out_valid = 1'b0;
  assign out_carrier = 1'b0;
  assign out_first = 1'b0;
  assign out_last = 1'b0;
  assign out_sof = 1'b0;
endmodule
