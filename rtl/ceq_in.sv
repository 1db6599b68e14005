// ============================================================================
// ceq_in.sv : sample capture, alignment and chip counters
// ============================================================================

module ceq_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        cfg_enable,
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [95:0] smp_data,
  output logic        word_valid,
  output logic [95:0] word,
  output logic        phase,
  output logic [15:0] chip,
  output logic [3:0]  slot,
  output logic [11:0] chip_slot,
  output logic        aligned,
  output logic        realign,
  output logic        slot_end,
  output logic        drop
);
  assign word_valid = 1'b0;
  assign word = '0;
  assign phase = 1'b0;
  assign chip = '0;
  assign slot = '0;
  assign chip_slot = '0;
  assign aligned = 1'b0;
  assign realign = 1'b0;
  assign slot_end = 1'b0;
  assign drop = 1'b0;
endmodule
