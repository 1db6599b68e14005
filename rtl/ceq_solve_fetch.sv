// ============================================================================
// ceq_solve_fetch.sv : solver matrix-vector requests and results
// ============================================================================

module ceq_solve_fetch
  import ceq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     start,
  input  logic                     carrier,
  input  logic [3:0]               p_len,
  input  logic signed [5:0]        cov_shift,
  output logic                     done,
  output logic [4:0]               q_len,
  // covariance reads
  output logic                     est_req,
  output logic [7:0]               est_addr,
  input  logic                     est_gnt,
  input  logic                     est_ret,
  input  logic [47:0]              est_data,
  // vector bank
  output logic                     bank_rd_req,
  output logic [7:0]               bank_rd_addr,
  input  logic                     bank_rd_gnt,
  output logic                     bank_wr_req,
  output logic [7:0]               bank_wr_addr,
  output logic [63:0]              bank_wr_data,
  output logic [63:0]              bank_wr_mask,
  input  logic                     bank_wr_gnt,
  input  logic [63:0]              bank_dout,
  // MAC service
  output logic                     mac_valid,
  input  logic                     mac_ready,
  output logic [31:0]              mac_r,
  output logic [23:0]              mac_p0,
  output logic [23:0]              mac_p1,
  output logic [1:0]               mac_en,
  output logic [1:0]               mac_acc0,
  output logic [1:0]               mac_acc1,
  output logic [1:0]               mac_first,
  output logic [1:0]               mac_last,
  input  logic [1:0]               res_valid,
  input  logic [1:0]               res_acc0,
  input  logic [1:0]               res_acc1,
  input  logic [2*SOLVE_ACC_W-1:0] res0,
  input  logic [2*SOLVE_ACC_W-1:0] res1
);

  localparam int R_DEPTH   = 16;
  localparam int B_DEPTH   = 4;
  localparam int RES_DEPTH = 4;
  localparam logic [1:0] VEC_P = 2'd2;
  localparam logic [1:0] VEC_Q = 2'd3;

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------

  function automatic logic [4:0] length_of(input logic [31:0] value);
    logic [31:0] mag;
    mag = value ^ {32{value[31]}};
    length_of = '0;
    for (int b = 0; b < 32; b++) begin
      if (mag[b]) begin
        length_of = 5'(b + 1);
      end
    end
  endfunction

  function automatic logic signed [31:0] round_shift(input logic signed [31:0] value, input logic [4:0] shift);
    logic signed [31:0] part;
    if (shift == '0) begin
      round_shift = value;
    end else begin
      part = value >>> (shift - 1'b1);
      round_shift = (part + 32'sd1) >>> 1;
    end
  endfunction

  // Stored direction to its 12-bit lane operand
  function automatic logic [11:0] operand(input logic [15:0] value, input logic [3:0] len);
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
      operand = 12'd2047;
    end else if (wide < -17'sd2048) begin
      operand = 12'h800;
    end else begin
      operand = wide[11:0];
    end
  endfunction

  // Covariance entry to 16 bits, symmetric so that a conjugate never overflows
  function automatic logic [15:0] cov_norm(input logic [23:0] value, input logic signed [5:0] shift);
    logic signed [31:0] wide;
    if (shift > 0) begin
      wide = round_shift(32'(signed'(value)), 5'(shift));
    end else begin
      wide = 32'(signed'(value)) <<< (-shift);
    end
    if (wide > 32'sd32767) begin
      cov_norm = 16'sd32767;
    end else if (wide < -32'sd32767) begin
      cov_norm = -16'sd32767;
    end else begin
      cov_norm = wide[15:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Request order: group k, lane 0 row v, column block kj, column vj
  // --------------------------------------------------------------------------

  // Lane 0 takes R(4k + v, 4kj + vj) and lane 1 its conjugate, which the
  // block-Toeplitz structure makes R(4(15 - k) + vj, 4(15 - kj) + v). Each
  // lane thus sums whole rows, four at a time, and no partial sum leaves it.

  function automatic logic [7:0] entry_of(input logic [10:0] seq);
    logic [2:0] k;
    logic [1:0] v;
    logic [3:0] kj;
    logic [1:0] vj;
    logic [1:0] ui;
    logic [1:0] uj;
    logic signed [4:0] lag;
    logic [1:0] lo;
    logic [1:0] hi;
    logic [3:0] back;
    {k, v, kj, vj} = seq;
    ui  = v ^ 2'd2;
    uj  = vj ^ 2'd2;
    lag = signed'({1'b0, kj}) - signed'({2'b0, k});
    back = 4'(-lag);
    lo  = (ui < uj) ? ui : uj;
    hi  = (ui < uj) ? uj : ui;
    if (lag > 0) begin
      entry_of = 8'd10 + {lag[3:0] - 4'd1, 4'd0} + {4'd0, ui, 2'd0} + {6'd0, uj};
    end else if (lag < 0) begin
      entry_of = 8'd10 + {back[3:0] - 4'd1, 4'd0} + {4'd0, uj, 2'd0} + {6'd0, ui};
    end else begin
      case (lo)
        2'd0:    entry_of = 8'd0 + {6'd0, hi};
        2'd1:    entry_of = 8'd3 + {6'd0, hi};
        2'd2:    entry_of = 8'd5 + {6'd0, hi};
        default: entry_of = 8'd6 + {6'd0, hi};
      endcase
    end
  endfunction

  function automatic logic conj_of(input logic [10:0] seq);
    logic [2:0] k;
    logic [1:0] v;
    logic [3:0] kj;
    logic [1:0] vj;
    {k, v, kj, vj} = seq;
    if ({1'b0, kj} < {2'b0, k}) begin
      conj_of = 1'b1;
    end else if ({1'b0, kj} == {2'b0, k}) begin
      conj_of = (v ^ 2'd2) > (vj ^ 2'd2);
    end else begin
      conj_of = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Covariance reads and R queue
  // --------------------------------------------------------------------------

  logic        running;
  logic [11:0] est_seq;
  logic [4:0]  r_credit;
  logic [1:0]  r_stage_valid;
  logic [47:0] r_stage_data;
  logic [31:0] r_fifo [R_DEPTH];
  logic [3:0]  r_wr;
  logic [3:0]  r_rd;
  logic [4:0]  r_count;
  logic        r_push;
  logic        r_pop;
  logic [31:0] r_norm;

  assign est_req  = running && !est_seq[11] && (r_credit != '0);
  assign est_addr = entry_of(est_seq[10:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_seq       <= '0;
      r_credit      <= '0;
      r_stage_valid <= '0;
      r_stage_data  <= '0;
      r_norm        <= '0;
    end else if (clear || start) begin
      est_seq       <= '0;
      r_credit      <= 5'(R_DEPTH);
      r_stage_valid <= '0;
    end else begin
      if (est_req && est_gnt) begin
        est_seq <= est_seq + 1'b1;
      end
      r_credit <= r_credit - 5'(est_req && est_gnt) + 5'(r_pop);
      r_stage_valid <= {r_stage_valid[0], est_ret};
      if (est_ret) begin
        r_stage_data <= est_data;
      end
      r_norm <= {cov_norm(r_stage_data[47:24], cov_shift), cov_norm(r_stage_data[23:0], cov_shift)};
    end
  end

  assign r_push = r_stage_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_wr    <= '0;
      r_rd    <= '0;
      r_count <= '0;
    end else if (clear || start) begin
      r_wr    <= '0;
      r_rd    <= '0;
      r_count <= '0;
    end else begin
      if (r_push) begin
        r_wr <= r_wr + 1'b1;
      end
      if (r_pop) begin
        r_rd <= r_rd + 1'b1;
      end
      r_count <= r_count + 5'(r_push) - 5'(r_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (r_push) begin
      r_fifo[r_wr] <= r_norm;
    end
  end

  // --------------------------------------------------------------------------
  // Direction reads, three words per column block
  // --------------------------------------------------------------------------

  logic [9:0]  blk_seq;
  logic [1:0]  blk_word;
  logic [2:0]  b_credit;
  logic [2:0]  rd_pipe_word [2];
  logic [1:0]  rd_pipe_valid;
  logic        rd_pipe_half [2];
  logic [23:0] blk_build [5];
  logic [23:0] b_fifo [B_DEPTH][5];
  logic [1:0]  b_wr;
  logic [1:0]  b_rd;
  logic [2:0]  b_count;
  logic        b_push;
  logic        b_pop;
  logic [1:0]  blk_v;
  logic [3:0]  blk_kj;

  logic [23:0] p_high;
  logic [23:0] p_low;

  assign {blk_v, blk_kj} = blk_seq[5:0];
  assign p_high = {operand(bank_dout[63:48], p_len), operand(bank_dout[47:32], p_len)};
  assign p_low  = {operand(bank_dout[31:16], p_len), operand(bank_dout[15:0], p_len)};

  assign bank_rd_req  = running && !blk_seq[9] && ((blk_word != 2'd0) || (b_credit != '0));
  always_comb begin
    case (blk_word)
      2'd0:    bank_rd_addr = {carrier, VEC_P, blk_kj, 1'b0};
      2'd1:    bank_rd_addr = {carrier, VEC_P, blk_kj, 1'b1};
      default: bank_rd_addr = {carrier, VEC_P, ~blk_kj, blk_v[1]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_seq       <= '0;
      blk_word      <= '0;
      b_credit      <= '0;
      rd_pipe_valid <= '0;
      rd_pipe_word  <= '{default: '0};
      rd_pipe_half  <= '{default: 1'b0};
      blk_build     <= '{default: '0};
    end else if (clear || start) begin
      blk_seq       <= '0;
      blk_word      <= '0;
      b_credit      <= 3'(B_DEPTH);
      rd_pipe_valid <= '0;
    end else begin
      if (bank_rd_req && bank_rd_gnt) begin
        if (blk_word == 2'd2) begin
          blk_word <= '0;
          blk_seq  <= blk_seq + 1'b1;
        end else begin
          blk_word <= blk_word + 1'b1;
        end
      end
      b_credit <= b_credit - 3'(bank_rd_req && bank_rd_gnt && (blk_word == 2'd0)) + 3'(b_pop);

      rd_pipe_valid   <= {rd_pipe_valid[0], bank_rd_req && bank_rd_gnt};
      rd_pipe_word[0] <= {1'b0, blk_word};
      rd_pipe_half[0] <= blk_v[0];
      rd_pipe_word[1] <= rd_pipe_word[0];
      rd_pipe_half[1] <= rd_pipe_half[0];

      if (rd_pipe_valid[1]) begin
        case (rd_pipe_word[1][1:0])
          2'd0: begin
            blk_build[0] <= p_high;
            blk_build[1] <= p_low;
          end
          2'd1: begin
            blk_build[2] <= p_high;
            blk_build[3] <= p_low;
          end
          default: begin
            blk_build[4] <= rd_pipe_half[1] ? p_low : p_high;
          end
        endcase
      end
    end
  end

  logic push_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
    end else if (clear || start) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= rd_pipe_valid[1] && (rd_pipe_word[1][1:0] == 2'd2);
    end
  end

  assign b_push = push_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_wr    <= '0;
      b_rd    <= '0;
      b_count <= '0;
    end else if (clear || start) begin
      b_wr    <= '0;
      b_rd    <= '0;
      b_count <= '0;
    end else begin
      if (b_push) begin
        b_wr <= b_wr + 1'b1;
      end
      if (b_pop) begin
        b_rd <= b_rd + 1'b1;
      end
      b_count <= b_count + 3'(b_push) - 3'(b_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_fifo[b_wr] <= blk_build;
    end
  end

  // --------------------------------------------------------------------------
  // Issue to the MAC service
  // --------------------------------------------------------------------------

  logic [11:0] mac_seq;
  logic [1:0]  mac_v;
  logic [3:0]  mac_kj;
  logic [1:0]  mac_vj;
  logic [31:0] r_head;
  logic        mac_conj;

  assign {mac_v, mac_kj, mac_vj} = mac_seq[7:0];
  assign r_head    = r_fifo[r_rd];
  assign mac_conj  = conj_of(mac_seq[10:0]);
  assign mac_valid = running && !mac_seq[11] && (r_count != '0) && (b_count != '0);
  assign mac_r     = {r_head[31:16], mac_conj ? 16'(-signed'(r_head[15:0])) : r_head[15:0]};
  assign mac_p0    = b_fifo[b_rd][{1'b0, mac_vj}];
  assign mac_p1    = b_fifo[b_rd][4];
  assign mac_en    = 2'b11;
  assign mac_acc0  = mac_v;
  assign mac_acc1  = mac_vj;
  assign mac_first = {(mac_v == 2'd0) && (mac_kj == 4'd0), (mac_kj == 4'd0) && (mac_vj == 2'd0)};
  assign mac_last  = {(mac_v == 2'd3) && (mac_kj == 4'd15), (mac_kj == 4'd15) && (mac_vj == 2'd3)};
  assign r_pop     = mac_valid && mac_ready;
  assign b_pop     = r_pop && (mac_vj == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_seq <= '0;
      running <= 1'b0;
    end else if (clear) begin
      mac_seq <= '0;
      running <= 1'b0;
    end else if (start) begin
      mac_seq <= '0;
      running <= 1'b1;
    end else begin
      if (r_pop) begin
        mac_seq <= mac_seq + 1'b1;
      end
      if (done) begin
        running <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results: lane 0 rows 4k + v, lane 1 rows 4(15 - k) + vj
  // --------------------------------------------------------------------------

  logic [69:0] res_fifo [RES_DEPTH];
  logic [1:0]  res_wr;
  logic [1:0]  res_rd;
  logic [2:0]  res_count;
  logic [2:0]  res_k0;
  logic [2:0]  res_k1;
  logic [5:0]  row0;
  logic [5:0]  row1;
  logic        res_pop;

  assign row0 = {1'b0, res_k0, res_acc0};
  assign row1 = {1'b1, ~res_k1, res_acc1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_wr    <= '0;
      res_k0    <= '0;
      res_k1    <= '0;
    end else if (clear || start) begin
      res_wr    <= '0;
      res_k0    <= '0;
      res_k1    <= '0;
    end else if (running) begin
      res_wr <= res_wr + 2'(res_valid[0]) + 2'(res_valid[1]);
      if (res_valid[0] && (res_acc0 == 2'd3)) begin
        res_k0 <= res_k0 + 1'b1;
      end
      if (res_valid[1] && (res_acc1 == 2'd3)) begin
        res_k1 <= res_k1 + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      if (res_valid[0]) begin
        res_fifo[res_wr] <= {row0, res0};
      end
      if (res_valid[1]) begin
        res_fifo[res_valid[0] ? res_wr + 1'b1 : res_wr] <= {row1, res1};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packing: 14-bit parts with a 4-bit exponent per element
  // --------------------------------------------------------------------------

  logic        pk1_valid;
  logic [5:0]  pk1_row;
  logic [31:0] pk1_re;
  logic [31:0] pk1_im;
  logic [3:0]  pk1_exp;
  logic [4:0]  pk1_len;
  logic        pk2_valid;
  logic [5:0]  pk2_row;
  logic [31:0] pk2_word;
  logic [6:0]  written;
  logic [4:0]  res_len;
  logic [4:0]  res_len_re;
  logic [4:0]  res_len_im;
  logic [69:0] res_head;

  function automatic logic [13:0] mant14(input logic [31:0] value, input logic [3:0] shift);
    logic signed [31:0] wide;
    wide = round_shift(signed'(value), {1'b0, shift});
    if (wide > 32'sd8191) begin
      mant14 = 14'd8191;
    end else if (wide < -32'sd8192) begin
      mant14 = 14'h2000;
    end else begin
      mant14 = wide[13:0];
    end
  endfunction

  assign res_head   = res_fifo[res_rd];
  assign res_len_re = length_of(res_head[63:32]);
  assign res_len_im = length_of(res_head[31:0]);
  assign res_len    = (res_len_re > res_len_im) ? res_len_re : res_len_im;
  assign res_pop    = (res_count != '0) && (!pk1_valid || !pk2_valid || bank_wr_gnt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_rd    <= '0;
      res_count <= '0;
      pk1_valid <= 1'b0;
      pk1_row   <= '0;
      pk1_re    <= '0;
      pk1_im    <= '0;
      pk1_exp   <= '0;
      pk1_len   <= '0;
      pk2_valid <= 1'b0;
      pk2_row   <= '0;
      pk2_word  <= '0;
      written   <= '0;
      q_len     <= '0;
      done      <= 1'b0;
    end else if (clear || start) begin
      res_rd    <= '0;
      res_count <= '0;
      pk1_valid <= 1'b0;
      pk2_valid <= 1'b0;
      written   <= '0;
      q_len     <= '0;
      done      <= 1'b0;
    end else begin
      res_count <= res_count + 3'(res_valid[0] && running) + 3'(res_valid[1] && running) - 3'(res_pop);
      if (res_pop) begin
        res_rd <= res_rd + 1'b1;
      end

      // stage 1: exponent
      if (!pk2_valid || bank_wr_gnt || !pk1_valid) begin
        pk1_valid <= res_pop;
        if (res_pop) begin
          pk1_row <= res_head[69:64];
          pk1_re  <= res_head[63:32];
          pk1_im  <= res_head[31:0];
          pk1_len <= res_len;
          if (res_len > 5'd28) begin
            pk1_exp <= 4'd15;
          end else if (res_len > 5'd13) begin
            pk1_exp <= 4'(res_len - 5'd13);
          end else begin
            pk1_exp <= '0;
          end
        end
      end

      // stage 2: rounded parts
      if (!pk2_valid || bank_wr_gnt) begin
        pk2_valid <= pk1_valid;
        if (pk1_valid) begin
          pk2_row  <= pk1_row;
          pk2_word <= {pk1_exp, mant14(pk1_re, pk1_exp), mant14(pk1_im, pk1_exp)};
          if (pk1_len > q_len) begin
            q_len <= pk1_len;
          end
        end
      end

      done <= 1'b0;
      if (bank_wr_req && bank_wr_gnt) begin
        written <= written + 1'b1;
        if (written == 7'd63) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign bank_wr_req  = pk2_valid;
  assign bank_wr_addr = {carrier, VEC_Q, pk2_row[5:1]};
  assign bank_wr_data = {pk2_word, pk2_word};
  assign bank_wr_mask = pk2_row[0] ? {32'd0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'd0};

endmodule
