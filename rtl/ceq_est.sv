// ============================================================================
// ceq_est.sv : pilot despreader, covariance banks and slot buffers
// ============================================================================

module ceq_est
  import ceq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_ready,
  input  logic              cfg_enable,
  input  logic [17:0]       cfg_scram [2],
  input  logic              in_word_valid,
  input  logic [95:0]       in_word,
  input  logic              in_phase,
  input  logic [15:0]       in_chip,
  input  logic [11:0]       in_chip_slot,
  input  logic [3:0]        in_slot,
  input  logic              in_aligned,
  input  logic              in_realign,
  input  logic              in_slot_end,
  input  logic              cov_valid,
  output logic              cov_ready,
  input  logic              cov_carrier,
  input  logic              cov_buffer,
  input  logic [7:0]        cov_entry,
  input  logic [BANK_W-1:0] cov_re,
  input  logic [BANK_W-1:0] cov_im,
  input  logic              cov_batch_done,
  input  logic [6:0]        cov_batch,
  output logic              cov_men  [4],
  output logic              cov_wen  [4],
  output logic              cov_ren  [4],
  output logic [7:0]        cov_addr [4],
  output logic [47:0]       cov_din  [4],
  input  logic [47:0]       cov_dout [4],
  output logic              chan_men  [2],
  output logic              chan_wen  [2],
  output logic              chan_ren  [2],
  output logic [7:0]        chan_addr [2],
  output logic [47:0]       chan_din  [2],
  input  logic [47:0]       chan_dout [2],
  input  logic              rd_valid,
  output logic              rd_ready,
  input  logic              rd_carrier,
  input  logic              rd_chan,
  input  logic              rd_buffer,
  input  logic [7:0]        rd_addr,
  output logic              rd_data_valid,
  output logic [47:0]       rd_data,
  output logic              slot_ready,
  output logic              slot_buffer
);
  assign cov_ready = 1'b1;
  for (genvar k = 0; k < 4; k++) begin : g_cov
    assign cov_men[k] = 1'b0;
    assign cov_wen[k] = 1'b0;
    assign cov_ren[k] = 1'b0;
    assign cov_addr[k] = '0;
    assign cov_din[k] = '0;
  end
  for (genvar c = 0; c < 2; c++) begin : g_chan
    assign chan_men[c] = 1'b0;
    assign chan_wen[c] = 1'b0;
    assign chan_ren[c] = 1'b0;
    assign chan_addr[c] = '0;
    assign chan_din[c] = '0;
  end
  assign rd_ready = 1'b0;
  assign rd_data_valid = 1'b0;
  assign rd_data = '0;
  assign slot_ready = 1'b0;
  assign slot_buffer = 1'b0;
endmodule
