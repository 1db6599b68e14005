// ============================================================================
// ceq_out.sv : chip accumulators, rounding and output FIFOs
// ============================================================================

module ceq_out
  import ceq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_ready,
  input  logic              aligned,
  input  logic              set_valid,
  input  logic [4:0]        set_shift [2],
  input  logic              sum_valid,
  input  logic              sum_carrier,
  input  logic              sum_first,
  input  logic              sum_last,
  input  logic              sum_sof,
  input  logic [TREE_W-1:0] sum_re,
  input  logic [TREE_W-1:0] sum_im,
  output logic [23:0]       chp0_data,
  output logic              chp0_valid,
  output logic              chp0_sof,
  input  logic              chp0_ready,
  output logic [23:0]       chp1_data,
  output logic              chp1_valid,
  output logic              chp1_sof,
  input  logic              chp1_ready,
  output logic [1:0]        ev_fifo_ovf
);

  localparam int DEPTH  = 8;
  localparam int STORE  = DEPTH - 1;
  localparam int PTR_W  = $clog2(STORE);
  localparam int CNT_W  = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Chip accumulator
  // --------------------------------------------------------------------------

  // The rounding half is loaded with the first tap, so the output stage only
  // shifts and saturates.
  logic signed [CHIP_ACC_W-1:0] acc_re;
  logic signed [CHIP_ACC_W-1:0] acc_im;
  logic signed [CHIP_ACC_W-1:0] half;
  logic [4:0]                   shift_in;
  logic                         done;
  logic                         done_carrier;
  logic                         done_sof;
  logic [4:0]                   done_shift;

  assign shift_in = set_shift[sum_carrier];
  assign half     = (shift_in == 5'd0) ? '0 : CHIP_ACC_W'(1) <<< (shift_in - 5'd1);

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_first) begin
        acc_re <= CHIP_ACC_W'(signed'(sum_re)) + half;
        acc_im <= CHIP_ACC_W'(signed'(sum_im)) + half;
      end else begin
        acc_re <= acc_re + CHIP_ACC_W'(signed'(sum_re));
        acc_im <= acc_im + CHIP_ACC_W'(signed'(sum_im));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done         <= 1'b0;
      done_carrier <= 1'b0;
      done_sof     <= 1'b0;
      done_shift   <= '0;
    end else if (!core_ready) begin
      done         <= 1'b0;
      done_carrier <= 1'b0;
      done_sof     <= 1'b0;
      done_shift   <= '0;
    end else begin
      done         <= sum_valid & sum_last;
      done_carrier <= sum_carrier;
      done_sof     <= sum_sof;
      done_shift   <= shift_in;
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------

  logic signed [CHIP_ACC_W-1:0] scaled_re;
  logic signed [CHIP_ACC_W-1:0] scaled_im;
  logic [11:0]                  chip_re;
  logic [11:0]                  chip_im;
  logic [23:0]                  chip_word;

  assign scaled_re = acc_re >>> done_shift;
  assign scaled_im = acc_im >>> done_shift;

  always_comb begin
    if (scaled_re > CHIP_ACC_W'(2047)) begin
      chip_re = 12'h7ff;
    end else if (scaled_re < -CHIP_ACC_W'(2048)) begin
      chip_re = 12'h800;
    end else begin
      chip_re = scaled_re[11:0];
    end
    if (scaled_im > CHIP_ACC_W'(2047)) begin
      chip_im = 12'h7ff;
    end else if (scaled_im < -CHIP_ACC_W'(2048)) begin
      chip_im = 12'h800;
    end else begin
      chip_im = scaled_im[11:0];
    end
  end

  assign chip_word = {chip_re, chip_im};

  // --------------------------------------------------------------------------
  // Output FIFOs, one per carrier
  // --------------------------------------------------------------------------

  // The output register is the FIFO head, so an empty FIFO passes a chip
  // straight to the port in the cycle after rounding.
  logic [23:0] head_data  [2];
  logic        head_valid [2];
  logic        head_sof   [2];
  logic        port_ready [2];
  logic [1:0]  overflow;

  assign port_ready[0] = chp0_ready;
  assign port_ready[1] = chp1_ready;

  for (genvar c = 0; c < 2; c++) begin : g_fifo
    logic [23:0]      store_data [STORE];
    logic             store_sof  [STORE];
    logic [PTR_W-1:0] wr_ptr;
    logic [PTR_W-1:0] rd_ptr;
    logic [CNT_W-1:0] stored;
    logic             dropping;
    logic             chip_in;
    logic             pop;
    logic             room;
    logic             keep;
    logic             to_head;
    logic             to_store;
    logic             from_store;

    assign chip_in    = done && done_carrier == 1'(c) && set_valid && aligned;
    assign pop        = head_valid[c] & port_ready[c];
    assign room       = (CNT_W'(head_valid[c]) + stored - CNT_W'(pop)) < CNT_W'(DEPTH);
    assign keep       = chip_in & room & (~dropping | done_sof);
    assign to_head    = keep & (~head_valid[c] | pop) & (stored == '0);
    assign to_store   = keep & ~to_head;
    assign from_store = pop & (stored != '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[c] <= 1'b0;
        head_sof[c]   <= 1'b0;
        head_data[c]  <= '0;
        wr_ptr        <= '0;
        rd_ptr        <= '0;
        stored        <= '0;
        dropping      <= 1'b0;
        overflow[c]   <= 1'b0;
      end else if (!core_ready) begin
        head_valid[c] <= 1'b0;
        head_sof[c]   <= 1'b0;
        head_data[c]  <= '0;
        wr_ptr        <= '0;
        rd_ptr        <= '0;
        stored        <= '0;
        dropping      <= 1'b0;
        overflow[c]   <= 1'b0;
      end else begin
        overflow[c] <= chip_in & ~keep;

        if (chip_in && !room) begin
          dropping <= 1'b1;
        end else if (keep) begin
          dropping <= 1'b0;
        end

        if (to_head) begin
          head_valid[c] <= 1'b1;
          head_data[c]  <= chip_word;
          head_sof[c]   <= done_sof;
        end else if (from_store) begin
          head_valid[c] <= 1'b1;
          head_data[c]  <= store_data[rd_ptr];
          head_sof[c]   <= store_sof[rd_ptr];
        end else if (pop) begin
          head_valid[c] <= 1'b0;
        end

        if (to_store) begin
          wr_ptr <= (wr_ptr == PTR_W'(STORE - 1)) ? '0 : wr_ptr + 1'b1;
        end
        if (from_store) begin
          rd_ptr <= (rd_ptr == PTR_W'(STORE - 1)) ? '0 : rd_ptr + 1'b1;
        end
        stored <= stored + CNT_W'(to_store) - CNT_W'(from_store);
      end
    end

    always_ff @(posedge clk) begin
      if (to_store) begin
        store_data[wr_ptr] <= chip_word;
        store_sof[wr_ptr]  <= done_sof;
      end
    end
  end

  assign chp0_data   = head_data[0];
  assign chp0_valid  = head_valid[0];
  assign chp0_sof    = head_sof[0];
  assign chp1_data   = head_data[1];
  assign chp1_valid  = head_valid[1];
  assign chp1_sof    = head_sof[1];
  assign ev_fifo_ovf = overflow;

endmodule
