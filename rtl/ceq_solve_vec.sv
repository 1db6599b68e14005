// ============================================================================
// ceq_solve_vec.sv : solver vector passes and dot products
// ============================================================================

module ceq_solve_vec (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic [3:0]         mode,
  input  logic               carrier,
  input  logic [14:0]        mant,
  input  logic signed [5:0]  shift_a,
  input  logic [5:0]         shift_b,
  input  logic               a_zero,
  input  logic [3:0]         p_len,
  input  logic signed [5:0]  h_shift,
  output logic               done,
  output logic signed [47:0] dot,
  output logic [3:0]         out_len,
  output logic [4:0]         cov_len,
  output logic [4:0]         h_len,
  // estimator reads
  output logic               est_req,
  output logic               est_chan,
  output logic [7:0]         est_addr,
  input  logic               est_gnt,
  input  logic               est_ret,
  input  logic [47:0]        est_data,
  // vector bank
  output logic               bank_req,
  output logic               bank_we,
  output logic [7:0]         bank_addr,
  output logic [63:0]        bank_din,
  input  logic               bank_gnt,
  input  logic [63:0]        bank_dout,
  // weight writes
  output logic               wgt_valid,
  input  logic               wgt_ready,
  output logic [4:0]         wgt_tap,
  output logic [63:0]        wgt_data,
  input  logic               owner_ok
);

  localparam logic [3:0] M_SCAN    = 4'd0;
  localparam logic [3:0] M_HWRITE  = 4'd1;
  localparam logic [3:0] M_SIGMA   = 4'd2;
  localparam logic [3:0] M_XUPD    = 4'd3;
  localparam logic [3:0] M_RUPD    = 4'd4;
  localparam logic [3:0] M_RHO     = 4'd5;
  localparam logic [3:0] M_PUPD    = 4'd6;
  localparam logic [3:0] M_GAMMA   = 4'd7;
  localparam logic [3:0] M_WEIGHTS = 4'd8;

  localparam logic [1:0] VEC_X = 2'd0;
  localparam logic [1:0] VEC_R = 2'd1;
  localparam logic [1:0] VEC_P = 2'd2;
  localparam logic [1:0] VEC_Q = 2'd3;

  localparam logic [1:0] SRC_NONE = 2'd0;
  localparam logic [1:0] SRC_BANK = 2'd1;
  localparam logic [1:0] SRC_EST  = 2'd2;
  localparam logic [1:0] SRC_SAME = 2'd3;

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------

  function automatic logic [4:0] length24(input logic [23:0] value);
    logic [23:0] mag;
    mag = value ^ {24{value[23]}};
    length24 = '0;
    for (int b = 0; b < 24; b++) begin
      if (mag[b]) begin
        length24 = 5'(b + 1);
      end
    end
  endfunction

  function automatic logic [3:0] length16(input logic [15:0] value);
    length16 = '0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        length16 = 4'(b + 1);
      end
    end
  endfunction

  function automatic logic signed [15:0] operand(input logic [15:0] value, input logic [3:0] len);
    logic signed [16:0] wide;
    logic signed [16:0] part;
    if (len >= 4'd11) begin
      if (len == 4'd11) begin
        wide = 17'(signed'(value));
      end else begin
        part = 17'(signed'(value)) >>> (len - 4'd12);
        wide = (part + 17'sd1) >>> 1;
      end
    end else begin
      wide = 17'(signed'(value)) <<< (4'd11 - len);
    end
    if (wide > 17'sd2047) begin
      operand = 16'sd2047;
    end else if (wide < -17'sd2048) begin
      operand = -16'sd2048;
    end else begin
      operand = wide[15:0];
    end
  endfunction

  function automatic logic signed [15:0] channel16(input logic [23:0] value, input logic signed [5:0] shift);
    logic signed [31:0] wide;
    logic signed [31:0] part;
    if (shift > 0) begin
      part = 32'(signed'(value)) >>> (shift - 6'sd1);
      wide = (part + 32'sd1) >>> 1;
    end else begin
      wide = 32'(signed'(value)) <<< (-shift);
    end
    if (wide > 32'sd32767) begin
      channel16 = 16'sd32767;
    end else if (wide < -32'sd32768) begin
      channel16 = -16'sd32768;
    end else begin
      channel16 = wide[15:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pass decode
  // --------------------------------------------------------------------------

  logic [3:0] mode_q;
  logic       carrier_q;
  logic [1:0] a_src;
  logic [1:0] a_vec;
  logic       a_operand;
  logic [1:0] b_src;
  logic [1:0] b_vec;
  logic       b_operand;
  logic       b_packed;
  logic       is_dot;
  logic       active;
  logic       scanning;

  always_comb begin
    a_src     = SRC_NONE;
    a_vec     = VEC_X;
    a_operand = 1'b0;
    b_src     = SRC_NONE;
    b_vec     = VEC_X;
    b_operand = 1'b0;
    b_packed  = 1'b0;
    is_dot    = 1'b0;
    case (mode_q)
      M_HWRITE: begin
        b_src = SRC_EST;
      end
      M_SIGMA: begin
        a_src     = SRC_BANK;
        a_vec     = VEC_P;
        a_operand = 1'b1;
        b_src     = SRC_BANK;
        b_vec     = VEC_Q;
        b_packed  = 1'b1;
        is_dot    = 1'b1;
      end
      M_XUPD: begin
        a_src     = a_zero ? SRC_NONE : SRC_BANK;
        a_vec     = VEC_X;
        b_src     = SRC_BANK;
        b_vec     = VEC_P;
        b_operand = 1'b1;
      end
      M_RUPD: begin
        a_src    = a_zero ? SRC_NONE : SRC_BANK;
        a_vec    = VEC_R;
        b_src    = SRC_BANK;
        b_vec    = VEC_Q;
        b_packed = 1'b1;
      end
      M_RHO: begin
        a_src  = SRC_BANK;
        a_vec  = VEC_R;
        b_src  = SRC_SAME;
        is_dot = 1'b1;
      end
      M_PUPD: begin
        a_src     = a_zero ? SRC_NONE : SRC_BANK;
        a_vec     = VEC_R;
        b_src     = SRC_BANK;
        b_vec     = VEC_P;
        b_operand = 1'b1;
      end
      M_GAMMA: begin
        a_src  = SRC_BANK;
        a_vec  = VEC_X;
        b_src  = SRC_EST;
        is_dot = 1'b1;
      end
      M_WEIGHTS: begin
        b_src = SRC_BANK;
        b_vec = VEC_X;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q    <= M_SCAN;
      carrier_q <= 1'b0;
      active    <= 1'b0;
      scanning  <= 1'b0;
    end else if (clear) begin
      active    <= 1'b0;
      scanning  <= 1'b0;
    end else if (start) begin
      mode_q    <= mode;
      carrier_q <= carrier;
      active    <= (mode != M_SCAN);
      scanning  <= (mode == M_SCAN);
    end else if (done) begin
      active    <= 1'b0;
      scanning  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Scan of covariance and channel magnitudes
  // --------------------------------------------------------------------------

  logic [8:0] scan_issue;
  logic [8:0] scan_back;
  logic [4:0] ret_len;

  assign ret_len = (length24(est_data[47:24]) > length24(est_data[23:0])) ? length24(est_data[47:24])
                                                                          : length24(est_data[23:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_issue <= '0;
      scan_back  <= '0;
      cov_len    <= '0;
      h_len      <= '0;
    end else if (clear || start) begin
      scan_issue <= '0;
      scan_back  <= '0;
      if (start && (mode == M_SCAN)) begin
        cov_len <= '0;
        h_len   <= '0;
      end
    end else if (scanning) begin
      if (est_req && est_gnt) begin
        scan_issue <= scan_issue + 1'b1;
      end
      if (est_ret) begin
        scan_back <= scan_back + 1'b1;
        if (scan_back < 9'd250) begin
          if (ret_len > cov_len) begin
            cov_len <= ret_len;
          end
        end else if (ret_len > h_len) begin
          h_len <= ret_len;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word reads into two slots
  // --------------------------------------------------------------------------

  logic [5:0]  rd_word;
  logic [1:0]  rd_step;
  logic [1:0]  slot_busy;
  logic [2:0]  slot_have [2];
  logic [2:0]  need;
  logic [63:0] slot_a [2];
  logic [63:0] slot_b [2];
  logic        rd_bank_want;
  logic        rd_est_want;
  logic        rd_skip;
  logic [7:0]  rd_bank_addr;
  logic        wr_want;
  logic [1:0]  bank_pipe_valid;
  logic [1:0]  bank_pipe_slot;
  logic [1:0]  bank_pipe_b;
  logic [5:0]  est_back_word;
  logic        est_back_half;
  logic        rd_slot;
  logic [1:0]  slot_release;

  logic [31:0] est_h16;

  // Channel entries are scaled to 16 bits as they arrive
  assign est_h16 = {channel16(est_data[47:24], h_shift), channel16(est_data[23:0], h_shift)};

  assign need = 3'((a_src == SRC_BANK) ? 1 : 0) + 3'((b_src == SRC_BANK) ? 1 : 0) + 3'((b_src == SRC_EST) ? 2 : 0);
  assign rd_slot = rd_word[0];

  // Read steps per word are the A word, the B word and the two channel entries
  always_comb begin
    rd_bank_want = 1'b0;
    rd_est_want  = 1'b0;
    rd_skip      = 1'b0;
    rd_bank_addr = {carrier_q, a_vec, rd_word[4:0]};
    if (active && !rd_word[5] && !slot_busy[rd_slot]) begin
      case (rd_step)
        2'd0: begin
          rd_bank_want = (a_src == SRC_BANK);
          rd_skip      = (a_src != SRC_BANK);
        end
        2'd1: begin
          rd_bank_want = (b_src == SRC_BANK);
          rd_skip      = (b_src != SRC_BANK);
          rd_bank_addr = {carrier_q, b_vec, rd_word[4:0]};
        end
        default: begin
          rd_est_want = (b_src == SRC_EST);
          rd_skip     = (b_src != SRC_EST);
        end
      endcase
    end
  end

  assign est_req  = (active && rd_est_want) || (scanning && (scan_issue < 9'd314));
  assign est_chan = scanning ? (scan_issue >= 9'd250) : 1'b1;
  assign est_addr = scanning ? ((scan_issue >= 9'd250) ? 8'(scan_issue - 9'd250) : scan_issue[7:0])
                             : {2'b00, rd_word[4:1], ~rd_word[0], rd_step[0]};

  logic rd_advance;

  assign rd_advance = rd_skip || (rd_bank_want && bank_gnt && !wr_want) || (rd_est_want && est_gnt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_word         <= '0;
      rd_step         <= '0;
      slot_busy       <= '0;
      bank_pipe_valid <= '0;
      bank_pipe_slot  <= '0;
      bank_pipe_b     <= '0;
      est_back_word   <= '0;
      est_back_half   <= 1'b0;
      slot_have       <= '{default: '0};
    end else if (clear || start) begin
      rd_word         <= '0;
      rd_step         <= '0;
      slot_busy       <= '0;
      bank_pipe_valid <= '0;
      est_back_word   <= '0;
      est_back_half   <= 1'b0;
      slot_have       <= '{default: '0};
    end else begin
      if (rd_advance) begin
        rd_step <= rd_step + 1'b1;
        if (rd_step == 2'd3) begin
          rd_word <= rd_word + 1'b1;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (rd_advance && (rd_step == 2'd3) && (rd_slot == 1'(s))) begin
          slot_busy[s] <= 1'b1;
        end else if (slot_release[s]) begin
          slot_busy[s] <= 1'b0;
        end
      end

      bank_pipe_valid <= {bank_pipe_valid[0], rd_bank_want && bank_gnt && !wr_want};
      bank_pipe_slot  <= {bank_pipe_slot[0], rd_slot};
      bank_pipe_b     <= {bank_pipe_b[0], rd_step[0]};

      for (int s = 0; s < 2; s++) begin
        if (slot_release[s]) begin
          slot_have[s] <= '0;
        end else begin
          slot_have[s] <= slot_have[s] + 3'(bank_pipe_valid[1] && (bank_pipe_slot[1] == 1'(s)))
                                       + 3'(active && est_ret && (est_back_word[0] == 1'(s)));
        end
      end
      if (active && est_ret) begin
        est_back_half <= ~est_back_half;
        if (est_back_half) begin
          est_back_word <= est_back_word + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_pipe_valid[1]) begin
      if (bank_pipe_b[1]) begin
        slot_b[bank_pipe_slot[1]] <= bank_dout;
      end else begin
        slot_a[bank_pipe_slot[1]] <= bank_dout;
      end
    end
    if (active && est_ret) begin
      if (est_back_half) begin
        slot_b[est_back_word[0]][31:0] <= est_h16;
      end else begin
        slot_b[est_back_word[0]][63:32] <= est_h16;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation issue, four parts per word
  // --------------------------------------------------------------------------

  logic [5:0]  op_word;
  logic [1:0]  op_part;
  logic        op_slot;
  logic        op_go;
  logic [1:0]  wq_credit;
  logic        wq_take;
  logic [15:0] a_field;
  logic [15:0] b_field;
  logic [3:0]  b_exp;
  logic [31:0] a_half;
  logic [31:0] b_half;

  assign op_slot = op_word[0];
  assign op_go   = active && !op_word[5] && slot_busy[op_slot] && (slot_have[op_slot] == need)
                   && ((op_part != 2'd0) || (wq_credit != '0) || is_dot);

  assign a_half  = op_part[1] ? slot_a[op_slot][31:0] : slot_a[op_slot][63:32];
  assign b_half  = (b_src == SRC_SAME) ? a_half : (op_part[1] ? slot_b[op_slot][31:0] : slot_b[op_slot][63:32]);
  assign a_field = op_part[0] ? a_half[15:0] : a_half[31:16];

  always_comb begin
    b_exp = '0;
    if (b_packed) begin
      b_field = op_part[0] ? {{2{b_half[13]}}, b_half[13:0]} : {{2{b_half[27]}}, b_half[27:14]};
      b_exp   = b_half[31:28];
    end else begin
      b_field = op_part[0] ? b_half[15:0] : b_half[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_word      <= '0;
      op_part      <= '0;
      slot_release <= '0;
    end else if (clear || start) begin
      op_word      <= '0;
      op_part      <= '0;
      slot_release <= '0;
    end else begin
      slot_release <= '0;
      if (op_go) begin
        op_part <= op_part + 1'b1;
        if (op_part == 2'd3) begin
          op_word <= op_word + 1'b1;
          slot_release[op_slot] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arithmetic pipeline
  // --------------------------------------------------------------------------

  // stage 1: fields
  logic        s1_valid;
  logic [1:0]  s1_part;
  logic [15:0] s1_a;
  logic [15:0] s1_b;
  logic [3:0]  s1_exp;

  // stage 2: operands
  logic        s2_valid;
  logic [1:0]  s2_part;
  logic signed [15:0] s2_x;
  logic signed [15:0] s2_y;
  logic signed [15:0] s2_a;
  logic [3:0]  s2_exp;

  // stage 3: partial products
  logic        s3_valid;
  logic [1:0]  s3_part;
  logic signed [24:0] s3_low;
  logic signed [23:0] s3_high;
  logic signed [16:0] s3_ta;
  logic [3:0]  s3_exp;

  // stage 4: product
  logic        s4_valid;
  logic [1:0]  s4_part;
  logic signed [31:0] s4_prod;
  logic signed [16:0] s4_ta;
  logic [3:0]  s4_exp;

  // stage 5: aligned terms
  logic        s5_valid;
  logic [1:0]  s5_part;
  logic signed [47:0] s5_term;
  logic signed [16:0] s5_ta;

  logic signed [15:0] a_operand_value;
  logic signed [15:0] b_operand_value;
  logic signed [16:0] ta_next;
  logic [5:0]  tb_shift;
  logic signed [32:0] tb_next;
  logic        negate;

  assign a_operand_value = a_operand ? operand(s1_a, p_len) : signed'(s1_a);
  assign b_operand_value = b_operand ? operand(s1_b, p_len) : signed'(s1_b);

  always_comb begin
    logic signed [16:0] part;
    part = '0;
    if (shift_a <= 0) begin
      ta_next = 17'(s2_a) <<< (-shift_a);
    end else if (shift_a > 6'sd17) begin
      ta_next = '0;
    end else begin
      part    = 17'(s2_a) >>> (shift_a - 6'sd1);
      ta_next = (part + 17'sd1) >>> 1;
    end
  end

  always_comb begin
    logic signed [32:0] part;
    part = '0;
    tb_shift = (shift_b > {2'b00, s4_exp}) ? shift_b - {2'b00, s4_exp} : '0;
    if (tb_shift == '0) begin
      tb_next = 33'(s4_prod);
    end else if (tb_shift > 6'd33) begin
      tb_next = '0;
    end else begin
      part    = 33'(s4_prod) >>> (tb_shift - 6'd1);
      tb_next = (part + 33'sd1) >>> 1;
    end
  end

  assign negate = (mode_q == M_RUPD) || ((mode_q == M_WEIGHTS) && s5_part[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s1_part  <= '0;
      s2_part  <= '0;
      s3_part  <= '0;
      s4_part  <= '0;
      s5_part  <= '0;
      s1_a     <= '0;
      s1_b     <= '0;
      s1_exp   <= '0;
      s2_x     <= '0;
      s2_y     <= '0;
      s2_a     <= '0;
      s2_exp   <= '0;
      s3_low   <= '0;
      s3_high  <= '0;
      s3_ta    <= '0;
      s3_exp   <= '0;
      s4_prod  <= '0;
      s4_ta    <= '0;
      s4_exp   <= '0;
      s5_term  <= '0;
      s5_ta    <= '0;
    end else if (clear || start) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= op_go;
      s1_part  <= op_part;
      s1_a     <= (a_src == SRC_NONE) ? '0 : a_field;
      s1_b     <= b_field;
      s1_exp   <= b_exp;

      s2_valid <= s1_valid;
      s2_part  <= s1_part;
      s2_x     <= is_dot ? a_operand_value : signed'({1'b0, mant});
      s2_y     <= b_operand_value;
      s2_a     <= a_operand_value;
      s2_exp   <= s1_exp;

      s3_valid <= s2_valid;
      s3_part  <= s2_part;
      s3_low   <= s2_x * signed'({1'b0, s2_y[7:0]});
      s3_high  <= s2_x * signed'(s2_y[15:8]);
      s3_ta    <= ta_next;
      s3_exp   <= s2_exp;

      s4_valid <= s3_valid;
      s4_part  <= s3_part;
      s4_prod  <= (32'(s3_high) <<< 8) + 32'(s3_low);
      s4_ta    <= s3_ta;
      s4_exp   <= s3_exp;

      s5_valid <= s4_valid;
      s5_part  <= s4_part;
      s5_term  <= is_dot ? (48'(s4_prod) <<< s4_exp) : 48'(tb_next);
      s5_ta    <= s4_ta;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate or combine
  // --------------------------------------------------------------------------

  logic signed [48:0] sum_wide;
  logic signed [15:0] z;
  logic [63:0] out_word;
  logic [15:0] out_or;
  logic [7:0]  ops_done;
  logic [5:0]  out_word_index;

  assign sum_wide = negate ? 49'(s5_ta) - 49'(s5_term) : 49'(s5_ta) + 49'(s5_term);

  always_comb begin
    if (sum_wide > 49'sd32767) begin
      z = 16'sd32767;
    end else if (sum_wide < -49'sd32768) begin
      z = -16'sd32768;
    end else begin
      z = sum_wide[15:0];
    end
  end

  // Write queue of output words
  logic [63:0] wq_word [2];
  logic [4:0]  wq_tap [2];
  logic        wq_wr;
  logic        wq_rd;
  logic [1:0]  wq_count;
  logic        wq_push;
  logic        wq_second;
  logic        wq_retire;
  logic [5:0]  words_retired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot            <= '0;
      out_word       <= '0;
      out_or         <= '0;
      ops_done       <= '0;
      out_word_index <= '0;
      wq_push        <= 1'b0;
    end else if (clear || start) begin
      dot            <= '0;
      out_or         <= '0;
      ops_done       <= '0;
      out_word_index <= '0;
      wq_push        <= 1'b0;
    end else begin
      wq_push <= 1'b0;
      if (s5_valid) begin
        ops_done <= ops_done + 1'b1;
        if (is_dot) begin
          dot <= dot + s5_term;
        end else begin
          // Fixed slices rather than a part-select on s5_part. Yosys writes
          // that select back with a negative base, which Verilator reads as 0.
          case (s5_part)
            2'd0:    out_word[63:48] <= z;
            2'd1:    out_word[47:32] <= z;
            2'd2:    out_word[31:16] <= z;
            default: out_word[15:0]  <= z;
          endcase
          out_or <= out_or | (z ^ {16{z[15]}});
          if (s5_part == 2'd3) begin
            wq_push        <= 1'b1;
            out_word_index <= out_word_index + 1'b1;
          end
        end
      end
    end
  end

  assign out_len = length16(out_or);

  // --------------------------------------------------------------------------
  // Writes to the bank or to the weight port
  // --------------------------------------------------------------------------

  logic        write_dual;
  logic [1:0]  write_vec;
  logic        wgt_mode;

  assign write_dual = (mode_q == M_HWRITE);
  assign wgt_mode   = (mode_q == M_WEIGHTS);
  always_comb begin
    case (mode_q)
      M_XUPD:  write_vec = VEC_X;
      M_PUPD:  write_vec = VEC_P;
      default: write_vec = wq_second ? VEC_P : VEC_R;
    endcase
  end

  assign wq_take   = op_go && (op_part == 2'd0) && !is_dot;
  assign wr_want   = active && (wq_count != '0) && !wgt_mode;
  assign wgt_valid = active && (wq_count != '0) && wgt_mode && owner_ok;
  assign wgt_tap   = wq_tap[wq_rd];
  assign wgt_data  = wq_word[wq_rd];
  assign wq_retire = (wr_want && bank_gnt && (!write_dual || wq_second))
                     || (active && (wq_count != '0) && wgt_mode && (!owner_ok || wgt_ready));

  assign bank_req  = wr_want || rd_bank_want;
  assign bank_we   = wr_want;
  assign bank_addr = wr_want ? {carrier_q, write_vec, wq_tap[wq_rd]} : rd_bank_addr;
  assign bank_din  = wq_word[wq_rd];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_wr         <= 1'b0;
      wq_rd         <= 1'b0;
      wq_count      <= '0;
      wq_second     <= 1'b0;
      wq_credit     <= '0;
      words_retired <= '0;
      wq_word       <= '{default: '0};
      wq_tap        <= '{default: '0};
    end else if (clear || start) begin
      wq_wr         <= 1'b0;
      wq_rd         <= 1'b0;
      wq_count      <= '0;
      wq_second     <= 1'b0;
      wq_credit     <= 2'd2;
      words_retired <= '0;
    end else begin
      if (wq_push) begin
        wq_word[wq_wr] <= out_word;
        wq_tap[wq_wr]  <= out_word_index[4:0] - 1'b1;
        wq_wr          <= ~wq_wr;
      end
      if (wr_want && bank_gnt && write_dual && !wq_second) begin
        wq_second <= 1'b1;
      end else if (wq_retire) begin
        wq_second <= 1'b0;
      end
      if (wq_retire) begin
        wq_rd         <= ~wq_rd;
        words_retired <= words_retired + 1'b1;
      end
      wq_count  <= wq_count + 2'(wq_push) - 2'(wq_retire);
      wq_credit <= wq_credit - 2'(wq_take) + 2'(wq_retire);
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (clear || start) begin
      done <= 1'b0;
    end else begin
      done <= (scanning && est_ret && (scan_back == 9'd313))
              || (active && is_dot && s5_valid && (ops_done == 8'd127))
              || (active && !is_dot && wq_retire && (words_retired == 6'd31));
    end
  end

endmodule
