// ============================================================================
// ceq_sched.sv : chip frame scheduler and bank owner
// ============================================================================

module ceq_sched
  import ceq_pkg::*;
#(
  parameter int LANES = 14,
  localparam int PAIRS = LANES / 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   core_ready,
  input  logic                   cfg_enable,
  input  logic                   cfg_sw_own,
  input  logic                   cfg_sw_commit,
  output logic                   cfg_sw_commit_taken,
  input  logic [4:0]             cfg_wshift [2],
  output logic                   sched_idle,
  // input words
  input  logic                   in_word_valid,
  input  logic [95:0]            in_word,
  input  logic                   in_phase,
  input  logic [15:0]            in_chip,
  input  logic [11:0]            in_chip_slot,
  input  logic [3:0]             in_slot,
  input  logic                   in_aligned,
  input  logic                   in_realign,
  // banks
  output logic                   smp_men   [PAIRS],
  output logic                   smp_wen   [PAIRS],
  output logic                   smp_ren   [PAIRS],
  output logic [7:0]             smp_addr  [PAIRS],
  output logic [63:0]            smp_din   [PAIRS],
  output logic                   coef_men  [PAIRS],
  output logic                   coef_wen  [PAIRS],
  output logic                   coef_ren  [PAIRS],
  output logic [5:0]             coef_addr [PAIRS],
  output logic [63:0]            coef_din  [PAIRS],
  output logic [63:0]            coef_bm   [PAIRS],
  input  logic [63:0]            coef_dout [PAIRS],
  input  logic [63:0]            smp_dout  [PAIRS],
  // lanes and tree
  output logic [LANE_CTL_W-1:0]  lane_ctl       [LANES],
  output logic [23:0]            lane_cov_a     [LANES],
  output logic [47:0]            lane_cov_b     [LANES],
  input  logic [RES_COUNT_W-1:0] lane_res_count [LANES],
  output logic                   lane_res_pop   [LANES],
  input  logic [COV_TAG_W-1:0]   lane_res_tag   [LANES],
  input  logic [SOLVE_ACC_W-1:0] lane_res_re    [LANES],
  input  logic [SOLVE_ACC_W-1:0] lane_res_im    [LANES],
  input  logic                   lane_sres_valid [2],
  input  logic [1:0]             lane_sres_acc   [2],
  input  logic [SOLVE_ACC_W-1:0] lane_sres_re    [2],
  input  logic [SOLVE_ACC_W-1:0] lane_sres_im    [2],
  output logic                   tree_tag_valid,
  output logic                   tree_tag_carrier,
  output logic                   tree_tag_first,
  output logic                   tree_tag_last,
  output logic                   tree_tag_sof,
  // covariance sums to the estimator
  output logic                   cov_valid,
  input  logic                   cov_ready,
  output logic                   cov_carrier,
  output logic                   cov_buffer,
  output logic [7:0]             cov_entry,
  output logic [BANK_W-1:0]      cov_re,
  output logic [BANK_W-1:0]      cov_im,
  output logic                   cov_batch_done,
  output logic [6:0]             cov_batch,
  // solve MAC service
  input  logic                   mac_valid,
  output logic                   mac_ready,
  input  logic [31:0]            mac_r,
  input  logic [23:0]            mac_p0,
  input  logic [23:0]            mac_p1,
  input  logic [1:0]             mac_en,
  input  logic [1:0]             mac_acc0,
  input  logic [1:0]             mac_acc1,
  input  logic [1:0]             mac_first,
  input  logic [1:0]             mac_last,
  output logic [31:0]            sv_r,
  output logic [23:0]            sv_p [2],
  output logic [1:0]             res_valid,
  output logic [1:0]             res_acc0,
  output logic [1:0]             res_acc1,
  output logic [2*SOLVE_ACC_W-1:0] res0,
  output logic [2*SOLVE_ACC_W-1:0] res1,
  // weight sets
  input  logic                   wgt_valid,
  output logic                   wgt_ready,
  input  logic                   wgt_carrier,
  input  logic [4:0]             wgt_tap,
  input  logic [63:0]            wgt_data,
  input  logic [4:0]             wgt_shift,
  input  logic                   wgt_done,
  input  logic                   solve_busy,
  output logic                   solve_owner_ok,
  output logic                   set_valid,
  output logic                   active_set,
  output logic [4:0]             set_shift [2],
  output logic                   ev_solve_late,
  output logic                   ev_solve_dropped,
  // AHB window
  input  logic                   win_req,
  input  logic                   win_write,
  input  logic                   win_set,
  input  logic                   win_carrier,
  input  logic [4:0]             win_tap,
  input  logic                   win_ant,
  input  logic [31:0]            win_wdata,
  output logic                   win_ack,
  output logic [31:0]            win_rdata
);

  // ==========================================================================
  // Sizes that follow the lane count
  // ==========================================================================

  localparam int WIN        = (SPAN_OFFSETS + PAIRS - 1) / PAIRS;
  localparam int SOLVE_PAIR = (PAIRS > 2) ? 2 : PAIRS - 1;
  localparam int FILTER_END = 2 + 2 * WIN;

  // Words a pair holds ahead of use. At 6 lanes the filter reads and the
  // deferred even word hold the banks for 26 cycles of a frame.
  localparam int QUEUE      = (FILTER_END > MIN_WORD_GAP) ? 6 : 4;
  localparam int JOBS       = 16;

  localparam logic [63:0] PLAN = batch_plan_of(LANES);
  localparam int BCHIPS   = int'(PLAN[63:32]);
  localparam int BPERIOD  = int'(PLAN[31:0]);
  localparam int BATCHES  = SLOT_CHIPS / BPERIOD;
  localparam int ITEMS    = 2 * JOBS * BCHIPS;

  function automatic int job_cost(int job);
    return (job == 8) ? 6 : 8;
  endfunction

  function automatic int lane_free(int pair);
    int busy;
    busy = 0;
    for (int k = 0; k < WIN; k++) begin
      if (pair + PAIRS * k < SPAN_OFFSETS) begin
        busy += 2;
      end
    end
    return FRAME_CYCLES - busy;
  endfunction

  function automatic int capacity(int pair);
    int cycles;
    cycles = BPERIOD * lane_free(pair);
    if (pair == SOLVE_PAIR) begin
      cycles -= 14 * ((BPERIOD + 1) / 2) + 13 * (BPERIOD / 2);
    end
    return cycles;
  endfunction

  // Start of each pair's range in the job-major work list, taken greedily.
  // Items of one job cost the same, so the walk steps a job at a time.
  function automatic int range_start(int pair);
    int start;
    int used;
    int cost;
    int room;
    int fit;
    start = 0;
    for (int b = 0; b < pair; b++) begin
      used = 0;
      fit = 1;
      while (start < ITEMS && fit > 0) begin
        cost = job_cost((start / BCHIPS) % JOBS);
        room = BCHIPS - start % BCHIPS;
        fit = (capacity(b) - used) / cost;
        if (fit > room) begin
          fit = room;
        end
        if (fit > ITEMS - start) begin
          fit = ITEMS - start;
        end
        used += fit * cost;
        start += fit;
      end
    end
    return start;
  endfunction

  function automatic int range_end(int pair);
    return (pair == PAIRS - 1) ? ITEMS : range_start(pair + 1);
  endfunction

  function automatic int job_sums(int job, int half, bit halves);
    int total;
    int first;
    int last;
    int p;
    int q;
    p = job / 8;
    q = (job / 4) % 2;
    first = 4 * (job % 4) + (halves ? 2 * half : 0);
    last = first + (halves ? 1 : 3);
    total = 0;
    for (int lag = first; lag <= last; lag++) begin
      for (int a = 0; a < 2; a++) begin
        for (int bant = 0; bant < 2; bant++) begin
          if (!(lag == 0 && 2 * p + a > 2 * q + bant)) begin
            total += 1;
          end
        end
      end
    end
    return total;
  endfunction

  // Sums the estimator receives for one batch
  function automatic int batch_sums();
    int total;
    int segment;
    int last_segment;
    int first_item;
    int end_item;
    total = 0;
    for (int b = 0; b < PAIRS; b++) begin
      last_segment = -1;
      first_item = range_start(b);
      end_item = range_end(b);
      for (int x = first_item; x < end_item; x++) begin
        segment = x / BCHIPS;
        if (segment != last_segment) begin
          if (b == SOLVE_PAIR) begin
            total += job_sums(segment % JOBS, 0, 1'b1) + job_sums(segment % JOBS, 1, 1'b1);
          end else begin
            total += job_sums(segment % JOBS, 0, 1'b0);
          end
          last_segment = segment;
        end
      end
    end
    return total;
  endfunction

  // Walk order of a pair's segments. Segments cut short by the range
  // boundary each follow a full segment, so that a lane's result buffer
  // never takes two short segments in a row.
  function automatic logic [159:0] segment_order(int pair);
    int fulls [32];
    int parts [2];
    int full_count;
    int part_count;
    int count;
    int middle;
    int first_seg;
    int last_seg;
    int first_item;
    int end_item;
    bit partial;
    logic [159:0] order;
    order = '0;
    full_count = 0;
    part_count = 0;
    first_item = range_start(pair);
    end_item = range_end(pair);
    if (end_item > first_item) begin
      first_seg = first_item / BCHIPS;
      last_seg = (end_item - 1) / BCHIPS;
      for (int seg = first_seg; seg <= last_seg; seg++) begin
        partial = (seg == first_seg && first_item % BCHIPS != 0)
                || (seg == last_seg && end_item % BCHIPS != 0);
        if (partial) begin
          parts[part_count] = seg;
          part_count += 1;
        end else begin
          fulls[full_count] = seg;
          full_count += 1;
        end
      end
    end
    count = 0;
    middle = (full_count / 2 > 1) ? full_count / 2 : 1;
    for (int f = 0; f < full_count; f++) begin
      order[5 * count +: 5] = 5'(fulls[f]);
      count += 1;
      if (f == 0 && part_count > 0) begin
        order[5 * count +: 5] = 5'(parts[0]);
        count += 1;
      end
      if (f == middle && part_count > 1) begin
        order[5 * count +: 5] = 5'(parts[1]);
        count += 1;
      end
    end
    if (full_count == 0) begin
      for (int q = 0; q < part_count; q++) begin
        order[5 * count +: 5] = 5'(parts[q]);
        count += 1;
      end
    end else if (full_count <= middle && part_count > 1) begin
      order[5 * count +: 5] = 5'(parts[1]);
      count += 1;
    end
    return order;
  endfunction

  localparam int BATCH_SUMS = batch_sums();
  localparam int SUMS_W     = $clog2(BATCH_SUMS + 1);

  // ==========================================================================
  // Core state and frame counter
  // ==========================================================================

  logic       live;
  logic       frame_start;
  logic [5:0] frame_cycle;
  logic [5:0] cycle_now;
  logic [5:0] cycle_next;
  logic       frame_live;
  logic [5:0] frame_chip;
  logic       frame_sof;

  assign live        = core_ready & in_aligned;
  assign frame_start = in_word_valid & in_phase & core_ready;
  assign cycle_now   = frame_start ? 6'd0 : frame_cycle;
  assign cycle_next  = cycle_now + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= '1;
      frame_live  <= 1'b0;
      frame_chip  <= '0;
      frame_sof   <= 1'b0;
    end else if (!core_ready) begin
      frame_cycle <= '1;
      frame_live  <= 1'b0;
      frame_chip  <= '0;
      frame_sof   <= 1'b0;
    end else begin
      if (cycle_now != '1) begin
        frame_cycle <= cycle_next;
      end
      if (frame_start) begin
        frame_live <= 1'b1;
        frame_chip <= in_chip[5:0];
        frame_sof  <= in_chip == 16'(DECISION_DELAY);
      end else if (cycle_now >= 6'(FILTER_END)) begin
        frame_live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_idle <= 1'b0;
    end else begin
      sched_idle <= ~core_ready;
    end
  end

  // ==========================================================================
  // Filter reads for the next cycle
  // ==========================================================================

  logic       filter_next;
  logic       filter_carrier;
  logic [3:0] filter_k;
  logic       filter_now;
  logic       filter_next_pair [PAIRS];

  always_comb begin
    filter_next    = 1'b0;
    filter_carrier = 1'b0;
    filter_k       = '0;
    if (frame_live || frame_start) begin
      if (cycle_next >= 6'd2 && cycle_next < 6'(2 + WIN)) begin
        filter_next = 1'b1;
        filter_k    = 4'(cycle_next - 6'd2);
      end else if (cycle_next >= 6'(2 + WIN) && cycle_next < 6'(FILTER_END)) begin
        filter_next    = 1'b1;
        filter_carrier = 1'b1;
        filter_k       = 4'(cycle_next - 6'(2 + WIN));
      end
    end
  end

  for (genvar b = 0; b < PAIRS; b++) begin : g_filter_pair
    assign filter_next_pair[b] = filter_next && (b + PAIRS * int'(filter_k) < SPAN_OFFSETS);
  end

  // Tree tags follow pair 0, which holds a tap in every filter cycle
  logic [4:0] tag_pipe [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_now <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        tag_pipe[s] <= '0;
      end
    end else if (!core_ready) begin
      filter_now <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        tag_pipe[s] <= '0;
      end
    end else begin
      filter_now  <= filter_next;
      tag_pipe[0] <= {filter_next, filter_carrier, filter_k == 4'd0,
                      filter_k == 4'(WIN - 1), frame_sof};
      for (int s = 1; s < 4; s++) begin
        tag_pipe[s] <= tag_pipe[s - 1];
      end
    end
  end

  // A read in cycle t lands in the lane's multiplier in t + 2 and its product
  // enters the tree in t + 4.
  logic [4:0] tree_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_tag <= '0;
    end else if (!core_ready) begin
      tree_tag <= '0;
    end else begin
      tree_tag <= tag_pipe[3];
    end
  end

  assign tree_tag_valid   = tree_tag[4];
  assign tree_tag_carrier = tree_tag[3];
  assign tree_tag_first   = tree_tag[2];
  assign tree_tag_last    = tree_tag[1];
  assign tree_tag_sof     = tree_tag[0];

  // ==========================================================================
  // Sample bank writes
  // ==========================================================================

  // Both words of a chip go to every sample bank, carrier 0 first. A write
  // waits while filter reads hold the banks, which only happens below
  // eight lanes.
  logic [1:0] write_pending;
  logic       write_now;
  logic       write_carrier;
  logic [7:0] write_addr;
  logic [63:0] write_data;

  assign write_now     = core_ready & (in_word_valid | (write_pending != 2'b00)) & ~filter_now;
  assign write_carrier = ~in_word_valid & ~write_pending[0];
  assign write_addr    = {write_carrier, in_chip[5:0], in_phase};
  assign write_data    = {16'd0, write_carrier ? in_word[47:0] : in_word[95:48]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 2'b00;
    end else if (!core_ready) begin
      write_pending <= 2'b00;
    end else if (in_word_valid) begin
      write_pending <= write_now ? 2'b10 : 2'b11;
    end else if (write_now) begin
      write_pending <= write_carrier ? 2'b00 : 2'b10;
    end
  end

  // ==========================================================================
  // Weight sets
  // ==========================================================================

  logic       slot_start;
  logic [1:0] next_done;
  logic [4:0] next_shift [2];
  logic       commit_take;
  logic       solver_take;

  assign slot_start     = frame_start & (in_chip_slot == '0) & in_aligned;
  assign solve_owner_ok = ~cfg_sw_own;
  assign commit_take    = slot_start & cfg_sw_commit;
  assign solver_take    = slot_start & ~cfg_sw_commit & ~cfg_sw_own & (next_done == 2'b11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set          <= 1'b0;
      set_valid           <= 1'b0;
      set_shift[0]        <= '0;
      set_shift[1]        <= '0;
      next_done           <= 2'b00;
      next_shift[0]       <= '0;
      next_shift[1]       <= '0;
      cfg_sw_commit_taken <= 1'b0;
      ev_solve_late       <= 1'b0;
      ev_solve_dropped    <= 1'b0;
    end else if (!core_ready) begin
      active_set          <= 1'b0;
      set_valid           <= 1'b0;
      set_shift[0]        <= '0;
      set_shift[1]        <= '0;
      next_done           <= 2'b00;
      next_shift[0]       <= '0;
      next_shift[1]       <= '0;
      cfg_sw_commit_taken <= 1'b0;
      ev_solve_late       <= 1'b0;
      ev_solve_dropped    <= 1'b0;
    end else begin
      cfg_sw_commit_taken <= commit_take;
      ev_solve_late       <= slot_start & ~cfg_sw_own & ~solver_take & solve_busy;
      ev_solve_dropped    <= wgt_done & cfg_sw_own;

      if (commit_take || solver_take) begin
        active_set <= ~active_set;
        set_valid  <= 1'b1;
      end
      if (commit_take) begin
        set_shift[0] <= cfg_wshift[0];
        set_shift[1] <= cfg_wshift[1];
      end else if (solver_take) begin
        set_shift[0] <= next_shift[0];
        set_shift[1] <= next_shift[1];
      end

      if (slot_start || in_realign || cfg_sw_own) begin
        next_done <= 2'b00;
      end else if (wgt_done) begin
        next_done[wgt_carrier]  <= 1'b1;
        next_shift[wgt_carrier] <= wgt_shift;
      end
    end
  end

  // ==========================================================================
  // Coefficient bank: window and weight writes between filter reads
  // ==========================================================================

  function automatic int tap_pair(logic [4:0] tap);
    return int'(tap) % PAIRS;
  endfunction

  function automatic logic [3:0] tap_k(logic [4:0] tap);
    return 4'(int'(tap) / PAIRS);
  endfunction

  logic       win_served;
  logic       win_go;
  logic [2:0] win_stage;
  logic [2:0] win_pair_q;
  logic       win_ant_q;
  logic       wgt_go;
  logic       coef_free_next;
  logic       coef_cmd_valid [PAIRS];
  logic       coef_cmd_write [PAIRS];
  logic [5:0] coef_cmd_addr  [PAIRS];
  logic [63:0] coef_wr_data;
  logic [1:0]  coef_wr_half;
  logic [63:0] coef_wr_mask;

  // Filter reads start two cycles after a frame starts, so a command
  // registered now never meets one.
  assign coef_free_next = core_ready & ~filter_next;
  assign win_go         = coef_free_next & win_req & ~win_served;
  assign wgt_ready      = core_ready & (cfg_sw_own | (coef_free_next & ~win_go));
  assign wgt_go         = wgt_valid & wgt_ready & ~cfg_sw_own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_served <= 1'b0;
      win_stage  <= '0;
      win_pair_q <= '0;
      win_ant_q  <= 1'b0;
    end else if (!core_ready) begin
      win_served <= 1'b0;
      win_stage  <= '0;
      win_pair_q <= '0;
      win_ant_q  <= 1'b0;
    end else begin
      if (win_go) begin
        win_served <= 1'b1;
        win_pair_q <= 3'(tap_pair(win_tap));
        win_ant_q  <= win_ant;
      end else if (!win_req) begin
        win_served <= 1'b0;
      end
      win_stage <= {win_stage[1:0], win_go};
    end
  end

  // Data of a read in cycle t is at the bank output in t + 2
  assign win_ack   = win_stage[2];
  logic [63:0] win_word;

  always_comb begin
    win_word = '0;
    for (int b = 0; b < PAIRS; b++) begin
      if (win_pair_q == 3'(b)) begin
        win_word = coef_dout[b];
      end
    end
  end

  assign win_rdata = win_ant_q ? win_word[31:0] : win_word[63:32];

  // Write data and mask are shared by the pairs, a write goes to one bank
  always_ff @(posedge clk) begin
    if (win_go && win_write) begin
      coef_wr_data <= {win_wdata, win_wdata};
      coef_wr_half <= win_ant ? 2'b01 : 2'b10;
    end else if (wgt_go) begin
      coef_wr_data <= wgt_data;
      coef_wr_half <= 2'b11;
    end
  end

  assign coef_wr_mask = {{32{coef_wr_half[1]}}, {32{coef_wr_half[0]}}};

  for (genvar b = 0; b < PAIRS; b++) begin : g_coef
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_cmd_valid[b] <= 1'b0;
        coef_cmd_write[b] <= 1'b0;
        coef_cmd_addr[b]  <= '0;
      end else begin
        coef_cmd_valid[b] <= 1'b0;
        coef_cmd_write[b] <= 1'b0;
        if (filter_next_pair[b]) begin
          coef_cmd_valid[b] <= 1'b1;
          coef_cmd_addr[b]  <= {active_set, filter_carrier, filter_k};
        end else if (win_go && tap_pair(win_tap) == b) begin
          coef_cmd_valid[b] <= 1'b1;
          coef_cmd_write[b] <= win_write;
          coef_cmd_addr[b]  <= {win_set, win_carrier, tap_k(win_tap)};
        end else if (wgt_go && tap_pair(wgt_tap) == b) begin
          coef_cmd_valid[b] <= 1'b1;
          coef_cmd_write[b] <= 1'b1;
          coef_cmd_addr[b]  <= {~active_set, wgt_carrier, tap_k(wgt_tap)};
        end
      end
    end

    assign coef_men[b]  = coef_cmd_valid[b];
    assign coef_wen[b]  = coef_cmd_write[b];
    assign coef_ren[b]  = coef_cmd_valid[b] & ~coef_cmd_write[b];
    assign coef_addr[b] = coef_cmd_addr[b];
    assign coef_din[b]  = coef_wr_data;
    assign coef_bm[b]   = coef_wr_mask;
  end

  // ==========================================================================
  // Covariance batches
  // ==========================================================================

  // A batch becomes available once its last chip's odd word is written. Each
  // pair walks its own range of the batch's work list and moves on to the
  // next batch on its own, so the ring holds the two newest batches.
  logic        engine_clear;
  logic        first_slot;
  logic        slot_buffer;
  logic        batch_tick;
  logic [5:0]  batch_phase;
  logic [7:0]  batch_index;
  logic [5:0]  phase_new;
  logic [7:0]  index_new;
  logic        batch_ready;
  logic [1:0]  avail_seq;
  logic [5:0]  ring_base   [2];
  logic        ring_buffer [2];
  logic [6:0]  ring_index  [2];

  assign engine_clear = ~core_ready | ~in_aligned | in_realign;

  // Lanes see a clear two cycles after the scheduler and still report old
  // buffer counts until then, so the engine stays in reset for three cycles.
  logic [1:0] clear_tail;
  logic       engine_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_tail <= 2'b11;
    end else begin
      clear_tail <= {clear_tail[0], engine_clear};
    end
  end

  assign engine_reset = engine_clear | (clear_tail != 2'b00);
  assign batch_tick   = frame_start & in_aligned & ~in_realign;

  always_comb begin
    if (in_chip_slot == '0) begin
      phase_new = '0;
      index_new = '0;
    end else if (batch_phase == 6'(BPERIOD - 1)) begin
      phase_new = '0;
      index_new = batch_index + 1'b1;
    end else begin
      phase_new = batch_phase + 1'b1;
      index_new = batch_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slot  <= 1'b1;
      slot_buffer <= 1'b0;
      batch_phase <= '0;
      batch_index <= '0;
      batch_ready <= 1'b0;
    end else if (engine_reset) begin
      first_slot  <= 1'b1;
      slot_buffer <= 1'b0;
      batch_phase <= '0;
      batch_index <= '0;
      batch_ready <= 1'b0;
    end else begin
      batch_ready <= 1'b0;
      if (batch_tick) begin
        batch_phase <= phase_new;
        batch_index <= index_new;
        batch_ready <= (phase_new == 6'(BCHIPS - 1)) && (index_new < 8'(BATCHES));
        if (in_chip_slot == '0) begin
          first_slot  <= 1'b0;
          slot_buffer <= first_slot ? 1'b0 : ~slot_buffer;
        end
      end
    end
  end

  // batch_ready is high in f = 1, so the first reads of the batch come after
  // both writes of its last chip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avail_seq <= '0;
      for (int s = 0; s < 2; s++) begin
        ring_base[s]   <= '0;
        ring_buffer[s] <= 1'b0;
        ring_index[s]  <= '0;
      end
    end else if (engine_reset) begin
      avail_seq <= '0;
      for (int s = 0; s < 2; s++) begin
        ring_base[s]   <= '0;
        ring_buffer[s] <= 1'b0;
        ring_index[s]  <= '0;
      end
    end else if (batch_ready) begin
      avail_seq                 <= avail_seq + 1'b1;
      ring_base[avail_seq[0]]   <= frame_chip - 6'(BCHIPS - 1);
      ring_buffer[avail_seq[0]] <= slot_buffer;
      ring_index[avail_seq[0]]  <= 7'(batch_index);
    end
  end

`ifndef SYNTHESIS
  // Batch deadlines. Every read of a batch must come before the even word of
  // chip base + 49 overwrites the oldest sample that a lag reaches (chip
  // base - 15). The done pulse must come before the batch two later is made
  // available, because that batch takes over the ring entry and sum parity.
  logic [1:0] done_seq;
  logic       history_lost [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seq        <= '0;
      history_lost[0] <= 1'b0;
      history_lost[1] <= 1'b0;
    end else if (engine_reset) begin
      done_seq        <= '0;
      history_lost[0] <= 1'b0;
      history_lost[1] <= 1'b0;
    end else begin
      if (cov_batch_done) begin
        done_seq <= done_seq + 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (batch_ready && avail_seq[0] == 1'(s)) begin
          history_lost[s] <= 1'b0;
        end else if (in_word_valid && !in_phase
                     && in_chip[5:0] == ring_base[s] + 6'(64 - (COV_LAGS - 1))) begin
          history_lost[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_ready && !engine_reset) begin
      assert (2'(avail_seq - done_seq) < 2'd2)
        else $error("ceq_sched: batch %0d not done when batch %0d is made available",
                    done_seq, avail_seq);
    end
  end
`endif

  // ==========================================================================
  // Solve MAC service
  // ==========================================================================

  logic [3:0]  solve_left;
  logic        solve_long;
  logic        solve_take;
  logic [31:0] sv_r_stage;
  logic [23:0] sv_p_stage [2];
  logic [LANE_CTL_W-1:0] solve_ctl [2];

  assign mac_ready  = live & ~engine_reset & (solve_left != '0) & ~filter_next_pair[SOLVE_PAIR];
  assign solve_take = mac_valid & mac_ready;

  // Budget of 14 and 13 pair-cycles in alternate frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_left <= '0;
      solve_long <= 1'b0;
    end else if (!live) begin
      solve_left <= '0;
      solve_long <= 1'b0;
    end else if (frame_start) begin
      solve_left <= solve_long ? 4'd14 : 4'd13;
      solve_long <= ~solve_long;
    end else if (solve_take) begin
      solve_left <= solve_left - 1'b1;
    end
  end

  // Operands reach the lanes with the fetch, two cycles after the request
  always_ff @(posedge clk) begin
    if (solve_take) begin
      sv_r_stage    <= mac_r;
      sv_p_stage[0] <= mac_p0;
      sv_p_stage[1] <= mac_p1;
    end
    sv_r  <= sv_r_stage;
    sv_p  <= sv_p_stage;
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      solve_ctl[a]                  = '0;
      solve_ctl[a][CTL_SOLVE]       = 1'b1;
      solve_ctl[a][CTL_EN]          = mac_en[a];
      solve_ctl[a][CTL_FIRST]       = mac_first[a];
      solve_ctl[a][CTL_LAST]        = mac_last[a];
    end
    solve_ctl[0][CTL_ACC +: 3] = {1'b0, mac_acc0};
    solve_ctl[1][CTL_ACC +: 3] = {1'b0, mac_acc1};
  end

  assign res_valid = {lane_sres_valid[1], lane_sres_valid[0]};
  assign res_acc0  = lane_sres_acc[0];
  assign res_acc1  = lane_sres_acc[1];
  assign res0      = {lane_sres_re[0], lane_sres_im[0]};
  assign res1      = {lane_sres_re[1], lane_sres_im[1]};

  // ==========================================================================
  // Covariance pairs
  // ==========================================================================

  logic [RES_COUNT_W-1:0] res_booked [LANES];
  logic                   pop_go;
  logic [3:0]             pop_lane;

  for (genvar b = 0; b < PAIRS; b++) begin : g_pair

    localparam bit HALVES   = (b == SOLVE_PAIR);
    localparam int RSTART   = range_start(b);
    localparam int REND     = range_end(b);
    localparam bit HAS_WORK = REND > RSTART;
    localparam int FIRST_SEG  = HAS_WORK ? RSTART / BCHIPS : 0;
    localparam int LAST_SEG   = HAS_WORK ? (REND - 1) / BCHIPS : 0;
    localparam int FIRST_CHIP = HAS_WORK ? RSTART % BCHIPS : 0;
    localparam int LAST_CHIP  = HAS_WORK ? (REND - 1) % BCHIPS : 0;
    localparam int ACC_BASE   = HALVES ? 4 : 0;
    localparam int SEGMENTS   = LAST_SEG - FIRST_SEG + 1;
    localparam int QUEUE_W    = $clog2(QUEUE + 1);

    // ------------------------------------------------------------------------
    // Segment arithmetic shared by the read and operation walkers
    // ------------------------------------------------------------------------

    localparam logic [159:0] ORDER = segment_order(b);

    function automatic logic [4:0] seg_order(logic [4:0] pos);
      return ORDER[5 * pos +: 5];
    endfunction

    localparam logic [4:0] SEG0 = ORDER[4:0];

    function automatic logic [3:0] seg_low(logic [4:0] segment);
      return (int'(segment) == FIRST_SEG) ? 4'(FIRST_CHIP) : 4'd0;
    endfunction

    function automatic logic [3:0] seg_high(logic [4:0] segment);
      return (int'(segment) == LAST_SEG) ? 4'(LAST_CHIP) : 4'(BCHIPS - 1);
    endfunction

    function automatic logic [3:0] lag_base(logic [1:0] group, logic half);
      return {group, 2'b00} + (HALVES ? {2'b00, half, 1'b0} : 4'd0);
    endfunction

    // Lag 0 of job (p, q) = (1, 0) holds only entries with u > v
    function automatic logic [3:0] lag_first(logic [3:0] job, logic half);
      logic [3:0] base;
      base = lag_base(job[1:0], half);
      return (job == 4'd8 && base == 4'd0) ? 4'd1 : base;
    endfunction

    function automatic logic [3:0] lag_last(logic [1:0] group, logic half);
      return lag_base(group, half) + (HALVES ? 4'd1 : 4'd3);
    endfunction

    // ------------------------------------------------------------------------
    // Read walker
    // ------------------------------------------------------------------------

    logic       filter_read;
    logic [7:0] filter_addr;

    // Offset t = b + PAIRS k is sample time 2n + 1 - t
    function automatic logic [7:0] filter_address(logic [5:0] chip, logic carrier, logic [3:0] k);
      int offset;
      offset = b + PAIRS * int'(k);
      return {carrier, chip - 6'(offset / 2), (offset % 2 == 0) ? 1'b1 : 1'b0};
    endfunction

    logic             rd_active;
    logic [1:0]       rd_seq;
    logic [4:0]       rd_pos;
    logic [4:0]       rd_seg;
    logic             rd_half;
    logic [3:0]       rd_chip;
    logic [3:0]       rd_lag;
    logic             rd_is_a;
    logic             rd_step;
    logic             cmd_valid;
    logic [7:0]       cmd_addr;
    logic             cmd_exec;
    logic [QUEUE_W-1:0] booked;
    logic [QUEUE_W-1:0] ready_words;
    logic [5:0]       rd_base;
    logic [5:0]       rd_chip_abs;
    logic [7:0]       rd_addr_next;

    assign rd_base     = ring_base[rd_seq[0]];
    assign rd_chip_abs = rd_base + 6'(rd_chip) - (rd_is_a ? 6'd0 : 6'(rd_lag));
    assign rd_addr_next = {rd_seg[4], rd_chip_abs, rd_is_a ? rd_seg[3] : rd_seg[2]};

    assign cmd_exec = cmd_valid & ~write_now & ~filter_read;

`ifndef SYNTHESIS
    logic cmd_slot;

    always_ff @(posedge clk) begin
      if (rd_step) begin
        cmd_slot <= rd_seq[0];
      end
      if (cmd_exec && !engine_reset) begin
        assert (!history_lost[cmd_slot])
          else $error("ceq_sched: pair %0d reads batch %0d after its oldest chip was overwritten",
                      b, ring_index[cmd_slot]);
      end
    end
`endif
    assign rd_step  = rd_active & (~cmd_valid | cmd_exec) & (booked < QUEUE_W'(QUEUE));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_active <= 1'b0;
        rd_seq    <= '0;
        rd_pos    <= '0;
        rd_seg    <= '0;
        rd_half   <= 1'b0;
        rd_chip   <= '0;
        rd_lag    <= '0;
        rd_is_a   <= 1'b1;
        cmd_valid <= 1'b0;
        cmd_addr  <= '0;
      end else if (engine_reset) begin
        rd_active <= 1'b0;
        rd_seq    <= '0;
        rd_pos    <= '0;
        rd_seg    <= '0;
        rd_half   <= 1'b0;
        rd_chip   <= '0;
        rd_lag    <= '0;
        rd_is_a   <= 1'b1;
        cmd_valid <= 1'b0;
        cmd_addr  <= '0;
      end else begin
        if (rd_step) begin
          cmd_valid <= 1'b1;
          cmd_addr  <= rd_addr_next;
        end else if (cmd_exec) begin
          cmd_valid <= 1'b0;
        end

        if (!rd_active) begin
          if (HAS_WORK && rd_seq != avail_seq) begin
            rd_active <= 1'b1;
            rd_pos    <= '0;
            rd_seg    <= SEG0;
            rd_half   <= 1'b0;
            rd_chip   <= seg_low(SEG0);
            rd_lag    <= lag_first(SEG0[3:0], 1'b0);
            rd_is_a   <= 1'b1;
          end
        end else if (rd_step) begin
          if (rd_is_a) begin
            rd_is_a <= 1'b0;
          end else if (rd_lag != lag_last(rd_seg[1:0], rd_half)) begin
            rd_lag <= rd_lag + 1'b1;
          end else if (rd_chip != seg_high(rd_seg)) begin
            rd_chip <= rd_chip + 1'b1;
            rd_lag  <= lag_first(rd_seg[3:0], rd_half);
            rd_is_a <= 1'b1;
          end else if (HALVES && !rd_half) begin
            rd_half <= 1'b1;
            rd_chip <= seg_low(rd_seg);
            rd_lag  <= lag_first(rd_seg[3:0], 1'b1);
            rd_is_a <= 1'b1;
          end else if (int'(rd_pos) != SEGMENTS - 1) begin
            rd_pos  <= rd_pos + 1'b1;
            rd_seg  <= seg_order(rd_pos + 1'b1);
            rd_half <= 1'b0;
            rd_chip <= seg_low(seg_order(rd_pos + 1'b1));
            rd_lag  <= lag_first(seg_order(rd_pos + 1'b1)[3:0], 1'b0);
            rd_is_a <= 1'b1;
          end else begin
            // The next batch starts at once when it is already written
            rd_seq    <= rd_seq + 1'b1;
            rd_active <= rd_seq + 1'b1 != avail_seq;
            rd_pos    <= '0;
            rd_seg    <= SEG0;
            rd_half   <= 1'b0;
            rd_chip   <= seg_low(SEG0);
            rd_lag    <= lag_first(SEG0[3:0], 1'b0);
            rd_is_a   <= 1'b1;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Operation walker
    // ------------------------------------------------------------------------

    logic             op_active;
    logic [1:0]       op_seq;
    logic [4:0]       op_pos;
    logic [4:0]       op_seg;
    logic             op_half;
    logic [3:0]       op_chip;
    logic [3:0]       op_lag;
    logic             op_bant;
    logic             op_load_a;
    logic             op_load_b;
    logic [1:0]       op_pops;
    logic             op_first;
    logic             op_last;
    logic             op_en1;
    logic             op_room;
    logic             op_go;
    logic [2:0]       op_acc;
    logic [1:0]       op_offset;
    logic [7:0]       op_entry [2];
    logic             op_p;
    logic             op_q;

    assign op_p      = op_seg[3];
    assign op_q      = op_seg[2];
    assign op_load_a = (op_lag == lag_first(op_seg[3:0], op_half)) & ~op_bant;
    assign op_load_b = ~op_bant;
    assign op_pops   = {1'b0, op_load_a} + {1'b0, op_load_b};
    assign op_first  = op_chip == seg_low(op_seg);
    assign op_last   = op_chip == seg_high(op_seg);
    assign op_en1    = ~(op_lag == 4'd0 && op_p == op_q && !op_bant);
    assign op_offset = 2'(op_lag - lag_base(op_seg[1:0], op_half));
    assign op_acc    = 3'(ACC_BASE) + {op_offset, op_bant};

    // Room in both lanes' result buffers for the sums this operation ends
    assign op_room = ~op_last
                   | ((res_booked[2 * b] < RES_COUNT_W'(LANE_RESULTS))
                   & (res_booked[2 * b + 1] < RES_COUNT_W'(LANE_RESULTS)));

    assign op_go = op_active & live & ~filter_next_pair[b] & ~(b == SOLVE_PAIR && solve_take)
                 & (ready_words >= QUEUE_W'(op_pops)) & op_room;

    // Entry of (lag, u, v): lag 0 counts the upper triangle row by row
    function automatic logic [7:0] entry_of(logic [3:0] lag, logic [1:0] u, logic [1:0] v);
      logic [7:0] row_start;
      case (u)
        2'd0: row_start = 8'd0;
        2'd1: row_start = 8'd3;
        2'd2: row_start = 8'd5;
        default: row_start = 8'd6;
      endcase
      if (lag == 4'd0) begin
        return row_start + {6'd0, v};
      end
      return 8'd10 + {lag - 4'd1, 4'd0} + {4'd0, u, 2'd0} + {6'd0, v};
    endfunction

    assign op_entry[0] = entry_of(op_lag, {op_p, 1'b0}, {op_q, op_bant});
    assign op_entry[1] = entry_of(op_lag, {op_p, 1'b1}, {op_q, op_bant});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_active <= 1'b0;
        op_seq    <= '0;
        op_pos    <= '0;
        op_seg    <= '0;
        op_half   <= 1'b0;
        op_chip   <= '0;
        op_lag    <= '0;
        op_bant   <= 1'b0;
      end else if (engine_reset) begin
        op_active <= 1'b0;
        op_seq    <= '0;
        op_pos    <= '0;
        op_seg    <= '0;
        op_half   <= 1'b0;
        op_chip   <= '0;
        op_lag    <= '0;
        op_bant   <= 1'b0;
      end else if (!op_active) begin
        if (HAS_WORK && op_seq != avail_seq) begin
          op_active <= 1'b1;
          op_pos    <= '0;
          op_seg    <= SEG0;
          op_half   <= 1'b0;
          op_chip   <= seg_low(SEG0);
          op_lag    <= lag_first(SEG0[3:0], 1'b0);
          op_bant   <= 1'b0;
        end
      end else if (op_go) begin
        if (!op_bant) begin
          op_bant <= 1'b1;
        end else begin
          op_bant <= 1'b0;
          if (op_lag != lag_last(op_seg[1:0], op_half)) begin
            op_lag <= op_lag + 1'b1;
          end else if (op_chip != seg_high(op_seg)) begin
            op_chip <= op_chip + 1'b1;
            op_lag  <= lag_first(op_seg[3:0], op_half);
          end else if (HALVES && !op_half) begin
            op_half <= 1'b1;
            op_chip <= seg_low(op_seg);
            op_lag  <= lag_first(op_seg[3:0], 1'b1);
          end else if (int'(op_pos) != SEGMENTS - 1) begin
            op_pos  <= op_pos + 1'b1;
            op_seg  <= seg_order(op_pos + 1'b1);
            op_half <= 1'b0;
            op_chip <= seg_low(seg_order(op_pos + 1'b1));
            op_lag  <= lag_first(seg_order(op_pos + 1'b1)[3:0], 1'b0);
          end else begin
            op_seq    <= op_seq + 1'b1;
            op_active <= op_seq + 1'b1 != avail_seq;
            op_pos    <= '0;
            op_seg    <= SEG0;
            op_half   <= 1'b0;
            op_chip   <= seg_low(SEG0);
            op_lag    <= lag_first(SEG0[3:0], 1'b0);
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Word accounting
    // ------------------------------------------------------------------------

    // booked counts words read or about to be read and not yet taken by an
    // operation, so the queue never overflows. ready_words counts words that
    // reach the queue before an operation decided now loads them.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        booked      <= '0;
        ready_words <= '0;
      end else if (engine_reset) begin
        booked      <= '0;
        ready_words <= '0;
      end else begin
        booked      <= booked + QUEUE_W'(rd_step) - (op_go ? QUEUE_W'(op_pops) : '0);
        ready_words <= ready_words + QUEUE_W'(cmd_exec) - (op_go ? QUEUE_W'(op_pops) : '0);
      end
    end

    // ------------------------------------------------------------------------
    // Word queue and held operands of the pair
    // ------------------------------------------------------------------------

    // Words are read ahead of use, so the pair keeps working through the
    // cycles in which its sample bank is written or read for the filter. A
    // word read in t arrives in t + 2. An operation decided in d loads its
    // words in d + 2 and multiplies them in d + 3.
    logic [47:0]        queue [QUEUE];
    logic [QUEUE_W-1:0] queue_count;
    logic [QUEUE_W-1:0] queue_kept;
    logic [1:0]         arrive;
    logic [1:0]         take_a;
    logic [1:0]         take_b;
    logic [1:0]         queue_pops;
    logic [47:0]        held_a;
    logic [47:0]        held_b;

    assign queue_pops = {1'b0, take_a[1]} + {1'b0, take_b[1]};
    assign queue_kept = queue_count - QUEUE_W'(queue_pops);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arrive      <= '0;
        take_a      <= '0;
        take_b      <= '0;
        queue_count <= '0;
      end else if (engine_reset) begin
        arrive      <= '0;
        take_a      <= '0;
        take_b      <= '0;
        queue_count <= '0;
      end else begin
        arrive      <= {arrive[0], cmd_exec};
        take_a      <= {take_a[0], op_go & op_load_a};
        take_b      <= {take_b[0], op_go & op_load_b};
        queue_count <= queue_kept + QUEUE_W'(arrive[1]);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE; i++) begin
        if (queue_pops == 2'd1 && i + 1 < QUEUE) begin
          queue[i] <= queue[i + 1];
        end else if (queue_pops == 2'd2 && i + 2 < QUEUE) begin
          queue[i] <= queue[i + 2];
        end
        if (arrive[1] && QUEUE_W'(i) == queue_kept) begin
          queue[i] <= smp_dout[b][47:0];
        end
      end
      if (take_a[1]) begin
        held_a <= queue[0];
      end
      if (take_b[1]) begin
        held_b <= take_a[1] ? queue[1] : queue[0];
      end
    end

    assign lane_cov_a[2 * b]     = held_a[47:24];
    assign lane_cov_a[2 * b + 1] = held_a[23:0];
    assign lane_cov_b[2 * b]     = held_b;
    assign lane_cov_b[2 * b + 1] = held_b;

    // ------------------------------------------------------------------------
    // Sample bank port
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filter_read <= 1'b0;
      end else if (!core_ready) begin
        filter_read <= 1'b0;
      end else begin
        filter_read <= filter_next_pair[b];
      end
    end

    always_ff @(posedge clk) begin
      filter_addr <= filter_address(frame_chip, filter_carrier, filter_k);
    end

    assign smp_men[b]  = write_now | filter_read | cmd_exec;
    assign smp_wen[b]  = write_now;
    assign smp_ren[b]  = ~write_now;
    assign smp_addr[b] = write_now ? write_addr : (filter_read ? filter_addr : cmd_addr);
    assign smp_din[b]  = write_data;

    // ------------------------------------------------------------------------
    // Lane control
    // ------------------------------------------------------------------------

    logic [COV_TAG_W-1:0] op_tag [2];

    for (genvar a = 0; a < 2; a++) begin : g_lane_ctl
      logic [LANE_CTL_W-1:0] ctl_next;
      logic                  solve_here;

      assign solve_here = (b == SOLVE_PAIR) && solve_take;
      assign op_tag[a]  = {op_seq[0], op_seg[4], op_entry[a]};

      always_comb begin
        ctl_next = '0;
        if (solve_here) begin
          ctl_next = solve_ctl[a];
        end else if (op_go) begin
          ctl_next[CTL_COV]            = 1'b1;
          ctl_next[CTL_B_ANT]          = op_bant;
          ctl_next[CTL_ACC +: 3]       = op_acc;
          ctl_next[CTL_FIRST]          = op_first;
          ctl_next[CTL_LAST]           = op_last;
          ctl_next[CTL_EN]             = (a == 0) ? 1'b1 : op_en1;
          ctl_next[CTL_TAG +: COV_TAG_W] = op_tag[a];
        end
        ctl_next[CTL_FILTER] = filter_read;
        ctl_next[CTL_CLEAR]  = engine_reset;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_ctl[2 * b + a] <= '0;
        end else begin
          lane_ctl[2 * b + a] <= ctl_next;
        end
      end

      // Results booked at the decision, released when popped
      logic booked_push;
      logic booked_pop;

      assign booked_push = op_go & op_last & ((a == 0) | op_en1) & ~solve_here;
      assign booked_pop  = pop_go & (pop_lane == 4'(2 * b + a));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          res_booked[2 * b + a] <= '0;
        end else if (engine_reset) begin
          res_booked[2 * b + a] <= '0;
        end else begin
          res_booked[2 * b + a] <= res_booked[2 * b + a] + RES_COUNT_W'(booked_push)
                                   - RES_COUNT_W'(booked_pop);
        end
      end
    end

  end

  // ==========================================================================
  // Covariance sums to the estimator
  // ==========================================================================

  localparam int SKID = 4;
  localparam int SUM_W = 2 * BANK_W + COV_TAG_W;
  localparam int TAG_CARRIER = 2 * BANK_W + 8;
  localparam int TAG_PARITY  = 2 * BANK_W + 9;

  // Sums queue per carrier, because each carrier's bank takes one sum every
  // second cycle and the port alternates between them.
  logic                   pop_pending;
  logic [3:0]             pop_pending_lane;
  logic                   pop_carrier;
  logic                   pop_pending_carrier;
  logic [3:0]             rr_next;
  logic                   lane_has [LANES];
  logic                   lane_old [LANES];
  logic                   any_old;
  logic                   oldest;
  logic [SUM_W-1:0]       skid [2][SKID];
  logic [2:0]             skid_count [2];
  logic                   skid_room [2];
  logic                   skid_push [2];
  logic                   skid_pop [2];
  logic [SUM_W-1:0]       skid_in;
  logic [SUM_W-1:0]       head;
  logic                   present;
  logic                   done_pending;
  logic                   done_parity;
  logic [SUMS_W-1:0]      sums_seen [2];
  logic                   handshake;

  // A lane with a pop in flight still shows the popped sum, so it waits a
  // cycle before it can be chosen again.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      skid_room[c] = skid_count[c] + 3'(pop_pending && pop_pending_carrier == 1'(c)) < 3'(SKID);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_has[l] = (lane_res_count[l] != '0)
                  && !(pop_pending && pop_pending_lane == 4'(l))
                  && skid_room[lane_res_tag[l][8]];
    end
    any_old = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_old[l] = lane_has[l] && lane_res_tag[l][9] == oldest;
      any_old     = any_old | lane_old[l];
    end
    pop_go      = 1'b0;
    pop_lane    = '0;
    pop_carrier = 1'b0;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (any_old ? lane_old[(int'(rr_next) + n) % LANES] : lane_has[(int'(rr_next) + n) % LANES]) begin
        pop_go      = 1'b1;
        pop_lane    = 4'((int'(rr_next) + n) % LANES);
        pop_carrier = lane_res_tag[(int'(rr_next) + n) % LANES][8];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_pop
    assign lane_res_pop[l] = pop_pending && pop_pending_lane == 4'(l);
  end

  always_comb begin
    skid_in = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pop_pending_lane == 4'(l)) begin
        skid_in = {lane_res_tag[l], lane_res_re[l][BANK_W-1:0], lane_res_im[l][BANK_W-1:0]};
      end
    end
  end

  assign handshake = cov_valid & cov_ready;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      skid_push[c] = pop_pending && pop_pending_carrier == 1'(c);
      skid_pop[c]  = handshake && present == 1'(c);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_pending         <= 1'b0;
      pop_pending_lane    <= '0;
      pop_pending_carrier <= 1'b0;
      rr_next             <= '0;
      skid_count[0]       <= '0;
      skid_count[1]       <= '0;
      present             <= 1'b0;
    end else if (engine_reset) begin
      pop_pending         <= 1'b0;
      pop_pending_lane    <= '0;
      pop_pending_carrier <= 1'b0;
      rr_next             <= '0;
      skid_count[0]       <= '0;
      skid_count[1]       <= '0;
      present             <= 1'b0;
    end else begin
      pop_pending         <= pop_go;
      pop_pending_lane    <= pop_lane;
      pop_pending_carrier <= pop_carrier;
      if (pop_go) begin
        rr_next <= (pop_lane == 4'(LANES - 1)) ? '0 : pop_lane + 1'b1;
      end
      for (int c = 0; c < 2; c++) begin
        skid_count[c] <= skid_count[c] + 3'(skid_push[c]) - 3'(skid_pop[c]);
      end

      // A presented sum is held until taken; the other carrier goes next
      if (handshake || skid_count[present] == '0) begin
        if (skid_count[~present] != '0 || skid_push[~present]) begin
          present <= ~present;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < SKID; e++) begin
        if (skid_pop[c] && e + 1 < SKID) begin
          skid[c][e] <= skid[c][e + 1];
        end
        if (skid_push[c] && 3'(e) == skid_count[c] - 3'(skid_pop[c])) begin
          skid[c][e] <= skid_in;
        end
      end
    end
  end

  assign head        = skid[present][0];
  assign cov_valid   = (skid_count[present] != '0) & ~done_pending;
  // A sum names its batch by parity alone. The ring entry of that parity
  // still holds the batch's buffer, because the batch two later replaces it
  // only after this batch's done pulse.
  assign cov_buffer  = ring_buffer[done_pending ? done_parity : head[TAG_PARITY]];
  assign cov_carrier = head[TAG_CARRIER];
  assign cov_entry   = head[2*BANK_W +: 8];
  assign cov_re      = head[BANK_W +: BANK_W];
  assign cov_im      = head[0 +: BANK_W];

  // Sums of the oldest open batch leave first, so its done pulse is not held
  // up behind the next batch. The done pulse takes a cycle of its own, so
  // cov_buffer names its batch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= 1'b0;
    end else if (engine_reset) begin
      oldest <= 1'b0;
    end else if (done_pending) begin
      oldest <= ~oldest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      done_parity  <= 1'b0;
      sums_seen[0] <= '0;
      sums_seen[1] <= '0;
    end else if (engine_reset) begin
      done_pending <= 1'b0;
      done_parity  <= 1'b0;
      sums_seen[0] <= '0;
      sums_seen[1] <= '0;
    end else begin
      done_pending <= 1'b0;
      if (handshake) begin
        if (sums_seen[head[TAG_PARITY]] == SUMS_W'(BATCH_SUMS - 1)) begin
          sums_seen[head[TAG_PARITY]] <= '0;
          done_pending                <= 1'b1;
          done_parity                 <= head[TAG_PARITY];
        end else begin
          sums_seen[head[TAG_PARITY]] <= sums_seen[head[TAG_PARITY]] + 1'b1;
        end
      end
    end
  end

  assign cov_batch_done = done_pending;
  assign cov_batch      = ring_index[done_parity];

  // ==========================================================================
  // Inputs without a use at this level
  // ==========================================================================

  logic unused_inputs;
  assign unused_inputs = ^{scan_en, cfg_enable, in_slot};

endmodule
