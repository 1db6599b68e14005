// ============================================================================
// ceq_divider.sv : serial divider for the solver step sizes
// ============================================================================

module ceq_divider #(
  parameter int IN_W   = 48,
  parameter int NORM_W = 24,
  parameter int MANT_W = 15,
  parameter int EXP_W  = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic                    start,
  input  logic signed [IN_W-1:0]  num,
  input  logic signed [IN_W-1:0]  den,
  output logic                    done,
  output logic [MANT_W-1:0]       mant,
  output logic signed [EXP_W-1:0] exp_adj
);

  localparam int LEN_W  = $clog2(IN_W + 1);
  localparam int STEP_W = $clog2(MANT_W + 1);

  typedef enum logic [2:0] {
    IDLE,
    MEASURE,
    NORMALIZE,
    ALIGN,
    ITERATE,
    FINISH
  } state_t;

  state_t                   state;
  logic signed [IN_W-1:0]   num_q;
  logic signed [IN_W-1:0]   den_q;
  logic                     invalid;
  logic [LEN_W-1:0]         num_len;
  logic [LEN_W-1:0]         den_len;
  logic [NORM_W-1:0]        den_norm;
  logic [NORM_W-1:0]        num_top;
  logic [NORM_W-1:0]        den_top;
  logic [NORM_W-1:0]        rem;
  logic [MANT_W-1:0]        quot;
  logic [STEP_W-1:0]        step;
  logic signed [EXP_W-1:0]  adj;

  // --------------------------------------------------------------------------
  // Leading one and normalization
  // --------------------------------------------------------------------------

  function automatic logic [LEN_W-1:0] length_of(input logic [IN_W-1:0] value);
    length_of = '0;
    for (int b = 0; b < IN_W; b++) begin
      if (value[b]) begin
        length_of = LEN_W'(b + 1);
      end
    end
  endfunction

  function automatic logic [NORM_W-1:0] normalize(input logic [IN_W-1:0] value, input logic [LEN_W-1:0] len);
    if (len > LEN_W'(NORM_W)) begin
      normalize = NORM_W'(value >> (len - LEN_W'(NORM_W)));
    end else begin
      normalize = NORM_W'(value << (LEN_W'(NORM_W) - len));
    end
  endfunction

  logic              extra;
  logic [NORM_W:0]   trial;

  assign extra    = num_top < den_top;
  assign trial    = {rem, 1'b0} - {1'b0, den_norm};

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      num_q    <= '0;
      den_q    <= '0;
      invalid  <= 1'b0;
      num_len  <= '0;
      den_len  <= '0;
      den_norm <= '0;
      num_top  <= '0;
      den_top  <= '0;
      rem      <= '0;
      quot     <= '0;
      step     <= '0;
      adj      <= '0;
      done     <= 1'b0;
      mant     <= '0;
      exp_adj  <= '0;
    end else if (clear) begin
      state    <= IDLE;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            num_q   <= num;
            den_q   <= den;
            invalid <= (num <= 0) || (den <= 0);
            state   <= MEASURE;
          end
        end

        MEASURE: begin
          num_len <= length_of(num_q);
          den_len <= length_of(den_q);
          state   <= NORMALIZE;
        end

        NORMALIZE: begin
          num_top <= normalize(num_q, num_len);
          den_top <= normalize(den_q, den_len);
          state   <= ALIGN;
        end

        // First quotient bit is always one because the shifted numerator lies in [d, 2d)
        ALIGN: begin
          den_norm <= den_top;
          rem      <= NORM_W'((extra ? {num_top, 1'b0} : {1'b0, num_top}) - {1'b0, den_top});
          quot     <= MANT_W'(1);
          step     <= STEP_W'(MANT_W - 1);
          adj      <= EXP_W'(signed'({1'b0, num_len})) - EXP_W'(signed'({1'b0, den_len}))
                      - EXP_W'(MANT_W - 1) - EXP_W'(extra);
          state    <= invalid ? FINISH : ITERATE;
        end

        ITERATE: begin
          if (!trial[NORM_W]) begin
            rem  <= trial[NORM_W-1:0];
            quot <= {quot[MANT_W-2:0], 1'b1};
          end else begin
            rem  <= {rem[NORM_W-2:0], 1'b0};
            quot <= {quot[MANT_W-2:0], 1'b0};
          end
          step <= step - 1'b1;
          if (step == STEP_W'(1)) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          done    <= 1'b1;
          mant    <= invalid ? '0 : quot;
          exp_adj <= invalid ? '0 : adj;
          state   <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
