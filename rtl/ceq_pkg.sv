// ============================================================================
// ceq_pkg.sv : shared sizes and formats of the chip equalizer
// ============================================================================

package ceq_pkg;

  // Sample and weight formats
  localparam int SMP_W = 12;
  localparam int WGT_W = 16;

  // Chip frame and radio timing
  localparam int SPAN_OFFSETS = 32;
  localparam int FRAME_CYCLES = 40;
  localparam int MIN_WORD_GAP = 20;
  localparam int SLOT_CHIPS   = 2560;
  localparam int RADIO_CHIPS  = 38400;
  localparam int SLOTS        = 15;
  localparam int DECISION_DELAY = 8;

  // Covariance and channel
  localparam int COV_LAGS     = 16;
  localparam int COV_ENTRIES  = 250;
  localparam int COV_SHIFT    = 11;
  localparam int BANK_W       = 24;

  // Covariance batch: chips and period in frames, as the frame model plans
  function automatic logic [63:0] batch_plan_of(int lanes);
    logic [63:0] batch_plan;
    case (lanes)
      6:  batch_plan = {32'd6, 32'd36};
      8:  batch_plan = {32'd12, 32'd37};
      10: batch_plan = {32'd15, 32'd31};
      12: batch_plan = {32'd16, 32'd25};
      14: batch_plan = {32'd16, 32'd20};
      16: batch_plan = {32'd16, 32'd20};
      default: batch_plan = {32'd16, 32'd20};
    endcase
    return batch_plan;
  endfunction

  // Solver accumulators
  localparam int SOLVE_ACC_W  = 32;
  localparam int SOLVE_SHIFT  = 10;

  // Lane control word, owned by ceq_sched and ceq_lane
  localparam int CTL_FILTER   = 0;
  localparam int CTL_COV      = 1;
  localparam int CTL_SOLVE    = 2;
  localparam int CTL_B_ANT    = 3;
  localparam int CTL_ACC      = 4;
  localparam int CTL_FIRST    = 7;
  localparam int CTL_LAST     = 8;
  localparam int CTL_EN       = 9;
  localparam int CTL_CLEAR    = 10;
  localparam int CTL_TAG      = 11;
  localparam int COV_TAG_W    = 11;
  localparam int LANE_CTL_W   = CTL_TAG + COV_TAG_W;

  // Lane products, covariance accumulators and buffers
  localparam int PROD_W       = 29;
  localparam int TREE_W       = PROD_W + 4;
  localparam int CHIP_ACC_W   = 36;
  localparam int COV_ACC_W    = 18;
  localparam int LANE_RESULTS = 12;
  localparam int RES_COUNT_W  = $clog2(LANE_RESULTS + 1);

endpackage
