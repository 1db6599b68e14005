// ============================================================================
// ceq_tapdr.sv : MBIST user data register on the TAP
// ============================================================================

module ceq_tapdr #(
  parameter int MEMORIES = 21
) (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tap_sel,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        bist_start_req,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [MEMORIES-1:0] mem_fail
);

  // --------------------------------------------------------------------------
  // BIST state from clk
  // --------------------------------------------------------------------------

  logic        busy_sync;
  logic        done_sync;
  logic        start_req;
  logic        status_busy;
  logic        status_done;
  logic        done_seen;
  logic        report_done;
  logic [MEMORIES-1:0] fail_hold;

  // The copies of the clk state are not reset by trst_n, so the first
  // capture after its release already shows busy, done and the fail bits.
  ceq_sync u_sync_busy (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_busy),
    .q     (busy_sync)
  );

  ceq_sync u_sync_done (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (done_sync)
  );

  assign status_busy = start_req | busy_sync;
  assign status_done = done_sync & ~status_busy;
  assign report_done = status_done & done_seen;

  // Fail bits are taken once, on the first cycle that done is seen
  always_ff @(posedge tck) begin
    done_seen <= status_done;
    if (status_done && !done_seen) begin
      fail_hold <= mem_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Capture, shift and update
  // --------------------------------------------------------------------------

  logic [31:0] shift_reg;
  logic [31:0] capture_word;

  assign capture_word = {report_done ? fail_hold : {MEMORIES{1'b0}},
                         {(29 - MEMORIES){1'b0}},
                         report_done & ~|fail_hold,
                         report_done,
                         status_busy};

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      shift_reg <= '0;
    end else if (tap_sel && tap_capture) begin
      shift_reg <= capture_word;
    end else if (tap_sel && tap_shift) begin
      shift_reg <= {tap_tdi, shift_reg[31:1]};
    end
  end

  assign tap_tdo = shift_reg[0];

  // Start request held until the clk side answers with busy
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_req <= 1'b0;
    end else if (busy_sync) begin
      start_req <= 1'b0;
    end else if (tap_sel && tap_update && shift_reg[0] && !start_req) begin
      start_req <= 1'b1;
    end
  end

  assign bist_start_req = start_req;

endmodule
