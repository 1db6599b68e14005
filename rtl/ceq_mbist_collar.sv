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

  logic in_range;
  logic data_r;
  logic cmp_r;
  logic clr_r;
  logic [1:0] cmp_pipe;
  logic [1:0] expect_pipe;
  logic mismatch;

  // Addresses beyond this macro are skipped, so March order still holds
  assign in_range = ({24'd0, mb_addr} < WORDS);

  // --------------------------------------------------------------------------
  // Local copy of the broadcast
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      data_r    <= 1'b0;
      cmp_r     <= 1'b0;
      clr_r     <= 1'b0;
    end else begin
      bist_en   <= mb_bist_en;
      bist_men  <= mb_men & in_range;
      bist_wen  <= mb_wen;
      bist_ren  <= mb_ren;
      bist_addr <= mb_addr[AW-1:0];
      data_r    <= mb_data;
      cmp_r     <= mb_cmp & in_range;
      clr_r     <= mb_clr_fail;
    end
  end

  assign bist_din = {BITS{data_r}};

  // --------------------------------------------------------------------------
  // Compare two cycles after the read, sticky fail
  // --------------------------------------------------------------------------

  assign mismatch = (dout != {BITS{expect_pipe[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_pipe    <= '0;
      expect_pipe <= '0;
      fail        <= 1'b0;
    end else begin
      cmp_pipe    <= {cmp_pipe[0], cmp_r};
      expect_pipe <= {expect_pipe[0], data_r};
      if (clr_r) begin
        fail <= 1'b0;
      end else if (cmp_pipe[1] && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
