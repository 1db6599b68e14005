// ============================================================================
// ceq_tree.sv : complex adder tree over the lanes
// ============================================================================

module ceq_tree
  import ceq_pkg::*;
#(
  parameter int LANES = 14
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [PROD_W-1:0] prod_re [LANES],
  input  logic [PROD_W-1:0] prod_im [LANES],
  input  logic              tag_valid,
  input  logic              tag_carrier,
  input  logic              tag_first,
  input  logic              tag_last,
  input  logic              tag_sof,
  output logic [TREE_W-1:0] sum_re,
  output logic [TREE_W-1:0] sum_im,
  output logic              out_valid,
  output logic              out_carrier,
  output logic              out_first,
  output logic              out_last,
  output logic              out_sof
);

  // Each pair's two lanes are summed at the pair, the pairs at the root, so
  // the long wires to the root get most of the second cycle.
  localparam int GROUPS = LANES / 2;

  logic signed [TREE_W-1:0] group_re [GROUPS];
  logic signed [TREE_W-1:0] group_im [GROUPS];
  logic                     mid_valid;
  logic                     mid_carrier;
  logic                     mid_first;
  logic                     mid_last;
  logic                     mid_sof;

  // --------------------------------------------------------------------------
  // Stage 1: group sums
  // --------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic signed [TREE_W-1:0] part_re;
    logic signed [TREE_W-1:0] part_im;

    always_comb begin
      part_re = '0;
      part_im = '0;
      for (int l = 2 * g; l < 2 * g + 2; l++) begin
        part_re = part_re + TREE_W'(signed'(prod_re[l]));
        part_im = part_im + TREE_W'(signed'(prod_im[l]));
      end
    end

    always_ff @(posedge clk) begin
      group_re[g] <= part_re;
      group_im[g] <= part_im;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: root
  // --------------------------------------------------------------------------

  logic signed [TREE_W-1:0] root_re;
  logic signed [TREE_W-1:0] root_im;

  always_comb begin
    root_re = '0;
    root_im = '0;
    for (int g = 0; g < GROUPS; g++) begin
      root_re = root_re + group_re[g];
      root_im = root_im + group_im[g];
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= root_re;
    sum_im <= root_im;
  end

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid   <= 1'b0;
      mid_carrier <= 1'b0;
      mid_first   <= 1'b0;
      mid_last    <= 1'b0;
      mid_sof     <= 1'b0;
      out_valid   <= 1'b0;
      out_carrier <= 1'b0;
      out_first   <= 1'b0;
      out_last    <= 1'b0;
      out_sof     <= 1'b0;
    end else begin
      mid_valid   <= tag_valid;
      mid_carrier <= tag_carrier;
      mid_first   <= tag_first;
      mid_last    <= tag_last;
      mid_sof     <= tag_sof;
      out_valid   <= mid_valid;
      out_carrier <= mid_carrier;
      out_first   <= mid_first;
      out_last    <= mid_last;
      out_sof     <= mid_sof;
    end
  end

endmodule
