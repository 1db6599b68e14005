// ============================================================================
// ceq_mbist_collar.sv : per-memory BIST drive and compare
// ============================================================================

module ceq_mbist_collar #(
  parameter int WORDS = 256,
  parameter int BITS  = 64,
  localparam int AW   = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mb_bist_en,
  input  logic            mb_men,
  input  logic            mb_wen,
  input  logic            mb_ren,
  input  logic [7:0]      mb_addr,
  input  logic            mb_data,
  input  logic            mb_cmp,
  input  logic            mb_clr_fail,
  input  logic [BITS-1:0] dout,
  output logic            bist_en,
  output logic            bist_men,
  output logic            bist_wen,
  output logic            bist_ren,
  output logic [AW-1:0]   bist_addr,
  output logic [BITS-1:0] bist_din,
  output logic            fail
);
  assign bist_en = 1'b0;
  assign bist_men = 1'b0;
  assign bist_wen = 1'b0;
  assign bist_ren = 1'b0;
  assign bist_addr = '0;
  assign bist_din = '0;
  assign fail = 1'b0;
endmodule
