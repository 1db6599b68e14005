// ============================================================================
// ceq_sram.sv : single-port SRAM macro with read register and BIST collar
// ============================================================================

module ceq_sram #(
  parameter int WORDS = 256,
  parameter int BITS  = 64,
  localparam int AW   = $clog2(WORDS)
) (
  input  logic            clk,
  // verilator lint_off SYNCASYNCNET
  input  logic            rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic            func_en,
  // functional port
  input  logic            men,
  input  logic            wen,
  input  logic            ren,
  input  logic [AW-1:0]   addr,
  input  logic [BITS-1:0] din,
  input  logic [BITS-1:0] bm,
  output logic [BITS-1:0] dout,
  // BIST broadcast
  input  logic            mb_bist_en,
  input  logic            mb_men,
  input  logic            mb_wen,
  input  logic            mb_ren,
  input  logic [7:0]      mb_addr,
  input  logic            mb_data,
  input  logic            mb_cmp,
  input  logic            mb_clr_fail,
  output logic            fail
);

  logic            a_men;
  logic [BITS-1:0] a_dout;
  logic            bist_en;
  logic            bist_men;
  logic            bist_wen;
  logic            bist_ren;
  logic [AW-1:0]   bist_addr;
  logic [BITS-1:0] bist_din;

  // Functional access only while BIST has released the macro
  assign a_men = men & func_en;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  if (WORDS == 256 && BITS == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 64 && BITS == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else begin : g_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // --------------------------------------------------------------------------
  // Read data register at the macro pins
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= a_dout;
    end
  end

  // --------------------------------------------------------------------------
  // BIST collar
  // --------------------------------------------------------------------------

  ceq_mbist_collar #(.WORDS(WORDS), .BITS(BITS)) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .mb_bist_en  (mb_bist_en),
    .mb_men      (mb_men),
    .mb_wen      (mb_wen),
    .mb_ren      (mb_ren),
    .mb_addr     (mb_addr),
    .mb_data     (mb_data),
    .mb_cmp      (mb_cmp),
    .mb_clr_fail (mb_clr_fail),
    .dout        (dout),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .fail        (fail)
  );

  // --------------------------------------------------------------------------
  // Datasheet rule: no access in the cycle before or after A_BIST_EN changes
  // --------------------------------------------------------------------------

  logic access_now;

  assign access_now = a_men | bist_men;

  assert property (@(posedge clk) disable iff (!rst_n)
                   $changed(bist_en) |-> (!access_now && !$past(access_now)))
    else $error("ceq_sram: access next to an A_BIST_EN change");

  assert property (@(posedge clk) disable iff (!rst_n)
                   $changed(bist_en) |=> !access_now)
    else $error("ceq_sram: access next to an A_BIST_EN change");

endmodule
