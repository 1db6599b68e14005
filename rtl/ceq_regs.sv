// ============================================================================
// ceq_regs.sv : AHB-Lite registers and coefficient window
// ============================================================================

module ceq_regs #(
  parameter int LANES = 14
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        cfg_enable,
  output logic        cfg_solve_en,
  output logic        cfg_sw_own,
  output logic        cfg_sw_commit,
  input  logic        cfg_sw_commit_taken,
  output logic [17:0] cfg_scram [2],
  output logic [4:0]  cfg_wshift [2],
  output logic        win_req,
  output logic        win_write,
  output logic        win_set,
  output logic        win_carrier,
  output logic [4:0]  win_tap,
  output logic        win_ant,
  output logic [31:0] win_wdata,
  input  logic        win_ack,
  input  logic [31:0] win_rdata,
  input  logic        st_aligned,
  input  logic        st_set_valid,
  input  logic        st_active_set,
  input  logic        st_solve_busy,
  input  logic [3:0]  st_slot,
  input  logic [11:0] st_chip_slot,
  input  logic        ev_solve_late,
  input  logic        ev_realign,
  input  logic [1:0]  ev_fifo_ovf,
  input  logic        ev_solve_dropped,
  input  logic        ev_smp_drop,
  input  logic        ev_cov_batch
);

  // --------------------------------------------------------------------------
  // Register map (word addresses, haddr[11:2])
  // --------------------------------------------------------------------------

  localparam logic [9:0] W_ID        = 10'h000;
  localparam logic [9:0] W_CTRL      = 10'h001;
  localparam logic [9:0] W_STATUS    = 10'h002;
  localparam logic [9:0] W_SMP_DROP  = 10'h003;
  localparam logic [9:0] W_SCRAM0    = 10'h004;
  localparam logic [9:0] W_SCRAM1    = 10'h005;
  localparam logic [9:0] W_WSHIFT    = 10'h006;
  localparam logic [9:0] W_SLOT      = 10'h007;
  localparam logic [9:0] W_COV_BATCH = 10'h008;

  localparam logic [15:0] ID_CODE    = 16'h0CE0;
  localparam logic [7:0]  ID_VERSION = 8'd1;

  // Scrambling code 0: x(0) = 1, x(1..17) = 0
  localparam logic [17:0] SCRAM_RESET = 18'h00001;

  // Channel start after hresetn, long enough for the clk half to finish
  // a window access that it had already passed to the scheduler
  localparam int GUARD_CYCLES = 16;

  // Event bits carried by the status snapshot
  localparam int EV_SOLVE_LATE    = 0;
  localparam int EV_REALIGN       = 1;
  localparam int EV_FIFO0_OVF     = 2;
  localparam int EV_FIFO1_OVF     = 3;
  localparam int EV_SOLVE_DROPPED = 4;
  localparam int EV_COMMIT_TAKEN  = 5;
  localparam int EVENTS           = 6;

  // ==========================================================================
  // hclk half
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers into hclk
  // --------------------------------------------------------------------------

  logic core_ready_h;
  logic aligned_h;
  logic set_valid_h;
  logic active_set_h;
  logic solve_busy_h;
  logic cmd_ack_h;
  logic snap_ack_h;
  logic cmd_ack_c;
  logic snap_ack_c;
  logic snap_req_h;

  ceq_sync u_sync_core_ready (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready),
    .q     (core_ready_h)
  );

  ceq_sync u_sync_aligned (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (st_aligned),
    .q     (aligned_h)
  );

  ceq_sync u_sync_set_valid (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (st_set_valid),
    .q     (set_valid_h)
  );

  ceq_sync u_sync_active_set (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (st_active_set),
    .q     (active_set_h)
  );

  // The solver's busy flag is a decode of its state, so it is registered on
  // clk before the synchronizer to keep logic out of the crossing.
  logic solve_busy_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_busy_c <= 1'b0;
    end else begin
      solve_busy_c <= st_solve_busy;
    end
  end

  ceq_sync u_sync_solve_busy (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (solve_busy_c),
    .q     (solve_busy_h)
  );

  ceq_sync u_sync_cmd_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cmd_ack_c),
    .q     (cmd_ack_h)
  );

  ceq_sync u_sync_snap_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snap_ack_c),
    .q     (snap_ack_h)
  );

  // --------------------------------------------------------------------------
  // Start guard and core state edge
  // --------------------------------------------------------------------------

  logic [$clog2(GUARD_CYCLES):0] guard_count;
  logic                          guard_done;
  logic                          core_ready_last_h;
  logic                          core_ready_rise_h;
  logic                          core_down_h;

  // The core_ready copy reads 0 for two cycles after hresetn, so it is
  // consulted only once the guard has passed.
  assign guard_done        = guard_count[$clog2(GUARD_CYCLES)];
  assign core_ready_rise_h = guard_done & core_ready_h & ~core_ready_last_h;
  assign core_down_h       = guard_done & ~core_ready_h;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      guard_count       <= '0;
      core_ready_last_h <= 1'b0;
    end else begin
      if (!guard_done) begin
        guard_count <= guard_count + 1'b1;
      end
      core_ready_last_h <= core_ready_h;
    end
  end

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       accept;
  logic       acc_window;
  logic       acc_size_bad;
  logic       acc_window_bad;
  logic [2:0] acc_strb;

  assign accept         = hsel & htrans[1] & hready;
  assign acc_window     = (haddr[11:10] == 2'b10);
  assign acc_size_bad   = (hsize > 3'd2);
  assign acc_window_bad = (hsize != 3'd2) | core_down_h;

  always_comb begin
    case (hsize[1:0])
      2'd0:    acc_strb = 3'b001 << haddr[1:0];
      2'd1:    acc_strb = haddr[1] ? 3'b100 : 3'b011;
      default: acc_strb = 3'b111;
    endcase
  end

  // --------------------------------------------------------------------------
  // Data phase flags
  // --------------------------------------------------------------------------

  logic       dp_read;
  logic       dp_write;
  logic [9:0] dp_word;
  logic [2:0] dp_strb;
  logic       win_pend;
  logic       win_live;
  logic       win_err_h;
  logic       win_launch;
  logic       win_result;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      dp_read  <= 1'b0;
      dp_write <= 1'b0;
      dp_word  <= '0;
      dp_strb  <= '0;
    end else if (hreadyout) begin
      dp_read  <= accept & ~acc_window & ~acc_size_bad & ~hwrite;
      dp_write <= accept & ~acc_window & ~acc_size_bad & hwrite;
      if (accept) begin
        dp_word <= haddr[11:2];
        dp_strb <= acc_strb;
      end
    end else begin
      dp_read  <= 1'b0;
      dp_write <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Response state machine
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    H_OKAY,
    H_WAIT,
    H_RESULT,
    H_ERROR1,
    H_ERROR2,
    H_DONE
  } bus_state_t;

  bus_state_t bus_state;
  bus_state_t bus_next;

  always_comb begin
    bus_next = bus_state;
    case (bus_state)
      H_WAIT: begin
        if (win_result) begin
          bus_next = H_RESULT;
        end else if (core_down_h) begin
          bus_next = H_ERROR1;
        end
      end
      H_RESULT: begin
        bus_next = win_err_h ? H_ERROR1 : H_DONE;
      end
      H_ERROR1: begin
        bus_next = H_ERROR2;
      end
      default: begin
        if (!accept) begin
          bus_next = H_OKAY;
        end else if (acc_window) begin
          bus_next = acc_window_bad ? H_ERROR1 : H_WAIT;
        end else begin
          bus_next = acc_size_bad ? H_ERROR1 : H_OKAY;
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state <= H_OKAY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      bus_state <= bus_next;
      hreadyout <= (bus_next != H_WAIT) & (bus_next != H_RESULT) & (bus_next != H_ERROR1);
      hresp     <= (bus_next == H_ERROR1) | (bus_next == H_ERROR2);
    end
  end

  // --------------------------------------------------------------------------
  // Window request bookkeeping
  // --------------------------------------------------------------------------

  logic win_accept;
  logic win_abort;

  assign win_accept = hreadyout & accept & acc_window & ~acc_window_bad;
  assign win_abort  = (bus_state == H_WAIT) & ~win_result & core_down_h;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      win_pend <= 1'b0;
      win_live <= 1'b0;
    end else begin
      if (win_accept) begin
        win_pend <= 1'b1;
      end else if (win_launch || win_abort) begin
        win_pend <= 1'b0;
      end
      if (win_launch) begin
        win_live <= 1'b1;
      end else if (win_result || win_abort) begin
        win_live <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Software registers
  // --------------------------------------------------------------------------

  logic        ctrl_enable;
  logic        ctrl_solve_en;
  logic        ctrl_sw_own;
  logic        commit_h;
  logic        commit_new_h;
  logic [17:0] scram_h [2];
  logic [4:0]  wshift_h [2];
  logic [4:0]  commit_shift_h [2];
  logic [4:0]  sticky_h;
  logic [15:0] smp_drop_h;
  logic [3:0]  slot_h;
  logic [11:0] chip_slot_h;
  logic [15:0] cov_batch_h;
  logic        cfg_dirty;
  logic        cfg_written;

  logic [17:0] wmask;
  logic [17:0] wbits;
  logic        wr_ctrl;
  logic        wr_status;
  logic        wr_smp_drop;
  logic        wr_scram0;
  logic        wr_scram1;
  logic        wr_wshift;
  logic        own_after;
  logic        commit_request;

  logic              snap_capture;
  logic              snap_valid_h;
  logic [EVENTS-1:0] snap_events_h;
  logic [7:0]        snap_drops_h;
  logic [EVENTS-1:0] snap_events;
  logic [7:0]        snap_drops;
  logic [3:0]        snap_slot;
  logic [11:0]       snap_chip;
  logic [15:0]       snap_batches;
  logic              taken_h;
  logic [16:0]       drop_sum;
  logic [15:0]       drop_base;
  logic              cfg_launch;

  assign wmask = {{2{dp_strb[2]}}, {8{dp_strb[1]}}, {8{dp_strb[0]}}};
  assign wbits = hwdata[17:0] & wmask;

  assign wr_ctrl     = dp_write & (dp_word == W_CTRL);
  assign wr_status   = dp_write & (dp_word == W_STATUS);
  assign wr_smp_drop = dp_write & (dp_word == W_SMP_DROP);
  assign wr_scram0   = dp_write & (dp_word == W_SCRAM0);
  assign wr_scram1   = dp_write & (dp_word == W_SCRAM1);
  assign wr_wshift   = dp_write & (dp_word == W_WSHIFT);

  // SW_OWN is read-only while a commit is pending
  assign own_after      = (wr_ctrl & wmask[2] & ~commit_h) ? hwdata[2] : ctrl_sw_own;
  assign commit_request = wr_ctrl & hwdata[3] & wmask[3] & own_after & ~core_down_h & ~commit_h;

  assign snap_capture = snap_req_h & snap_ack_h;
  assign taken_h      = snap_valid_h & snap_events_h[EV_COMMIT_TAKEN];

  assign drop_base = wr_smp_drop ? 16'd0 : smp_drop_h;
  assign drop_sum  = {1'b0, drop_base} + (snap_valid_h ? {9'd0, snap_drops_h} : 17'd0);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable   <= 1'b0;
      ctrl_solve_en <= 1'b0;
      ctrl_sw_own   <= 1'b0;
      commit_h      <= 1'b0;
      commit_new_h  <= 1'b0;
      scram_h[0]    <= SCRAM_RESET;
      scram_h[1]    <= SCRAM_RESET;
      wshift_h[0]   <= '0;
      wshift_h[1]   <= '0;
      commit_shift_h[0] <= '0;
      commit_shift_h[1] <= '0;
      sticky_h      <= '0;
      smp_drop_h    <= '0;
      slot_h        <= '0;
      chip_slot_h   <= '0;
      cov_batch_h   <= '0;
      cfg_dirty     <= 1'b0;
      cfg_written   <= 1'b0;
    end else begin

      // CTRL
      if (wr_ctrl && wmask[0]) begin
        ctrl_enable <= hwdata[0];
      end
      if (wr_ctrl && wmask[1]) begin
        ctrl_solve_en <= hwdata[1];
      end
      if (taken_h) begin
        ctrl_sw_own <= 1'b0;
      end else begin
        ctrl_sw_own <= own_after;
      end

      // Commit pending until taken, dropped when the core leaves service
      if (taken_h || core_down_h) begin
        commit_h     <= 1'b0;
        commit_new_h <= 1'b0;
      end else if (commit_request) begin
        commit_h     <= 1'b1;
        commit_new_h <= 1'b1;
      end else if (cfg_launch) begin
        commit_new_h <= 1'b0;
      end

      // SCRAM0, SCRAM1, WSHIFT
      if (wr_scram0) begin
        scram_h[0] <= (scram_h[0] & ~wmask) | wbits;
      end
      if (wr_scram1) begin
        scram_h[1] <= (scram_h[1] & ~wmask) | wbits;
      end
      if (wr_wshift) begin
        wshift_h[0] <= (wshift_h[0] & ~wmask[4:0]) | wbits[4:0];
        wshift_h[1] <= (wshift_h[1] & ~wmask[12:8]) | wbits[12:8];
      end

      // Shifts of the committed set, kept apart from later WSHIFT writes
      if (commit_request) begin
        commit_shift_h[0] <= wshift_h[0];
        commit_shift_h[1] <= wshift_h[1];
      end

      // STATUS sticky bits, a new event wins over a clear
      if (wr_status) begin
        sticky_h <= (sticky_h & ~wbits[12:8]) | (snap_valid_h ? snap_events_h[4:0] : 5'd0);
      end else if (snap_valid_h) begin
        sticky_h <= sticky_h | snap_events_h[4:0];
      end

      // SMP_DROP saturates
      smp_drop_h <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];

      // SLOT, COV_BATCH
      if (snap_capture) begin
        slot_h      <= snap_slot;
        chip_slot_h <= snap_chip;
        cov_batch_h <= snap_batches;
      end

      // Configuration to send. hresetn alone sends nothing, so the clk
      // domain keeps the configuration last sent until the next write. Until
      // then a commit taken or CORE_READY rising leaves the reset values of
      // these registers unsent.
      if (wr_ctrl || wr_scram0 || wr_scram1 || wr_wshift) begin
        cfg_written <= 1'b1;
      end
      if (wr_ctrl || wr_scram0 || wr_scram1 || wr_wshift || (taken_h && commit_h) ||
          (core_ready_rise_h && cfg_written)) begin
        cfg_dirty <= 1'b1;
      end else if (cfg_launch) begin
        cfg_dirty <= 1'b0;
      end

    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] reg_rdata;
  logic [31:0] win_rdata_h;

  always_comb begin
    reg_rdata = '0;
    case (dp_word)
      W_ID:        reg_rdata = {ID_CODE, 8'(LANES), ID_VERSION};
      W_CTRL:      reg_rdata = {28'd0, commit_h, ctrl_sw_own, ctrl_solve_en, ctrl_enable};
      W_STATUS:    reg_rdata = {19'd0, sticky_h, 3'd0, core_ready_h, solve_busy_h, active_set_h,
                                set_valid_h, aligned_h};
      W_SMP_DROP:  reg_rdata = {16'd0, smp_drop_h};
      W_SCRAM0:    reg_rdata = {14'd0, scram_h[0]};
      W_SCRAM1:    reg_rdata = {14'd0, scram_h[1]};
      W_WSHIFT:    reg_rdata = {19'd0, wshift_h[1], 3'd0, wshift_h[0]};
      W_SLOT:      reg_rdata = {4'd0, chip_slot_h, 12'd0, slot_h};
      W_COV_BATCH: reg_rdata = {16'd0, cov_batch_h};
      default:     reg_rdata = '0;
    endcase
  end

  always_comb begin
    if (bus_state == H_DONE) begin
      hrdata = win_rdata_h;
    end else if (dp_read) begin
      hrdata = reg_rdata;
    end else begin
      hrdata = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Command channel, hclk side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CH_IDLE,
    CH_BUSY,
    CH_RELEASE
  } channel_state_t;

  channel_state_t cmd_state;
  logic           cmd_req_h;
  logic           cmd_free;
  logic           cmd_done;

  // Payload, changed only while the channel is idle
  logic           p_window;
  logic           p_enable;
  logic           p_solve_en;
  logic           p_sw_own;
  logic           p_commit_pending;
  logic           p_commit_new;
  logic [17:0]    p_scram [2];
  logic [4:0]     p_wshift [2];
  logic           p_write;
  logic           p_set;
  logic           p_carrier;
  logic [4:0]     p_tap;
  logic           p_ant;
  logic [31:0]    p_wdata;

  logic           ap_write;
  logic [7:0]     ap_window;

  // Result from the clk half
  logic           r_err_c;
  logic [31:0]    r_rdata_c;

  assign cmd_free   = (cmd_state == CH_IDLE) & ~cmd_ack_h & guard_done;
  assign cfg_launch = cmd_free & cfg_dirty;
  assign win_launch = cmd_free & ~cfg_dirty & win_pend & ~win_abort;
  assign cmd_done   = (cmd_state == CH_BUSY) & cmd_ack_h;
  assign win_result = cmd_done & p_window & win_live;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ap_write  <= 1'b0;
      ap_window <= '0;
    end else if (win_accept) begin
      ap_write  <= hwrite;
      ap_window <= haddr[9:2];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cmd_state <= CH_IDLE;
      cmd_req_h <= 1'b0;
    end else begin
      case (cmd_state)
        CH_IDLE: begin
          if (cfg_launch || win_launch) begin
            cmd_req_h <= 1'b1;
            cmd_state <= CH_BUSY;
          end
        end
        CH_BUSY: begin
          if (cmd_ack_h) begin
            cmd_req_h <= 1'b0;
            cmd_state <= CH_RELEASE;
          end
        end
        default: begin
          if (!cmd_ack_h) begin
            cmd_state <= CH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (cfg_launch) begin
      p_window         <= 1'b0;
      p_enable         <= ctrl_enable;
      p_solve_en       <= ctrl_solve_en;
      p_sw_own         <= ctrl_sw_own;
      p_commit_pending <= commit_h;
      p_commit_new     <= commit_new_h;
      p_scram[0]       <= scram_h[0];
      p_scram[1]       <= scram_h[1];
      p_wshift[0]      <= commit_shift_h[0];
      p_wshift[1]      <= commit_shift_h[1];
    end else if (win_launch) begin
      p_window         <= 1'b1;
      p_write          <= ap_write;
      p_set            <= ap_window[7];
      p_carrier        <= ap_window[6];
      p_tap            <= ap_window[5:1];
      p_ant            <= ap_window[0];
      p_wdata          <= hwdata;
    end
  end

  // Result, qualified by the synchronized acknowledge
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      win_err_h   <= 1'b0;
      win_rdata_h <= '0;
    end else if (win_result) begin
      win_err_h   <= r_err_c;
      win_rdata_h <= r_rdata_c;
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot channel, hclk side
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snap_req_h    <= 1'b0;
      snap_valid_h  <= 1'b0;
      snap_events_h <= '0;
      snap_drops_h  <= '0;
    end else begin
      snap_req_h   <= guard_done & ~snap_ack_h;
      snap_valid_h <= snap_capture;
      if (snap_capture) begin
        snap_events_h <= snap_events;
        snap_drops_h  <= snap_drops;
      end
    end
  end

  // ==========================================================================
  // clk half
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers into clk
  // --------------------------------------------------------------------------

  logic cmd_req_c;
  logic snap_req_c;

  ceq_sync u_sync_cmd_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req_h),
    .q     (cmd_req_c)
  );

  ceq_sync u_sync_snap_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req_h),
    .q     (snap_req_c)
  );

  // --------------------------------------------------------------------------
  // Command channel, clk side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    C_IDLE,
    C_EVAL,
    C_WINDOW,
    C_DONE
  } command_state_t;

  command_state_t cmd_state_c;
  logic           c_window;
  logic           c_enable;
  logic           c_solve_en;
  logic           c_sw_own;
  logic           c_commit_pending;
  logic           c_commit_new;
  logic [17:0]    c_scram [2];
  logic [4:0]     c_wshift [2];
  logic           c_withdrawn;
  logic           c_finish;
  logic           c_no_ack;
  logic           own_block;
  logic           own_stale;
  logic           win_refused;
  logic           commit_keep;
  logic           cfg_apply;

  // The payload is first copied into clk registers under the synchronized
  // request and only then decoded, so no hclk bit reaches clk logic directly.
  assign cfg_apply   = (cmd_state_c == C_EVAL) & ~c_window;
  assign own_stale   = own_block & c_commit_pending & ~c_commit_new;
  assign commit_keep = c_commit_new | (c_commit_pending & cfg_sw_commit);
  assign win_refused = ~core_ready | (win_write & (~cfg_sw_own | cfg_sw_commit | (win_set == st_active_set)));

  // A request withdrawn by hresetn before the acknowledge is finished
  // without one. Otherwise the acknowledge could overlap the next request
  // and retire it unseen.
  assign c_finish = ((cmd_state_c == C_EVAL) & (~c_window | win_refused)) |
                    ((cmd_state_c == C_WINDOW) & (win_ack | ~core_ready));
  assign c_no_ack = c_withdrawn | ~cmd_req_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_state_c      <= C_IDLE;
      cmd_ack_c        <= 1'b0;
      c_window         <= 1'b0;
      c_enable         <= 1'b0;
      c_solve_en       <= 1'b0;
      c_sw_own         <= 1'b0;
      c_commit_pending <= 1'b0;
      c_commit_new     <= 1'b0;
      c_scram[0]       <= SCRAM_RESET;
      c_scram[1]       <= SCRAM_RESET;
      c_wshift[0]      <= '0;
      c_wshift[1]      <= '0;
      c_withdrawn      <= 1'b0;
      win_req          <= 1'b0;
      win_write        <= 1'b0;
      win_set          <= 1'b0;
      win_carrier      <= 1'b0;
      win_tap          <= '0;
      win_ant          <= 1'b0;
      win_wdata        <= '0;
    end else begin
      case (cmd_state_c)
        C_IDLE: begin
          c_withdrawn <= 1'b0;
          if (cmd_req_c) begin
            c_window         <= p_window;
            c_enable         <= p_enable;
            c_solve_en       <= p_solve_en;
            c_sw_own         <= p_sw_own;
            c_commit_pending <= p_commit_pending;
            c_commit_new     <= p_commit_new;
            c_scram[0]       <= p_scram[0];
            c_scram[1]       <= p_scram[1];
            c_wshift[0]      <= p_wshift[0];
            c_wshift[1]      <= p_wshift[1];
            win_write        <= p_write;
            win_set          <= p_set;
            win_carrier      <= p_carrier;
            win_tap          <= p_tap;
            win_ant          <= p_ant;
            win_wdata        <= p_wdata;
            cmd_state_c      <= C_EVAL;
          end
        end
        C_EVAL, C_WINDOW: begin
          if (!cmd_req_c) begin
            c_withdrawn <= 1'b1;
          end
          if (c_finish) begin
            win_req     <= 1'b0;
            cmd_ack_c   <= ~c_no_ack;
            cmd_state_c <= c_no_ack ? C_IDLE : C_DONE;
          end else if (cmd_state_c == C_EVAL) begin
            win_req     <= 1'b1;
            cmd_state_c <= C_WINDOW;
          end
        end
        default: begin
          if (!cmd_req_c) begin
            cmd_ack_c   <= 1'b0;
            cmd_state_c <= C_IDLE;
          end
        end
      endcase
    end
  end

  // Result held from the acknowledge until the next request
  always_ff @(posedge clk) begin
    if (cmd_state_c == C_EVAL) begin
      r_err_c   <= c_window & win_refused;
      r_rdata_c <= '0;
    end else if (cmd_state_c == C_WINDOW) begin
      r_err_c   <= ~win_ack;
      r_rdata_c <= win_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration in clk
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable    <= 1'b0;
      cfg_solve_en  <= 1'b0;
      cfg_sw_own    <= 1'b0;
      cfg_sw_commit <= 1'b0;
      own_block     <= 1'b0;
      cfg_scram[0]  <= SCRAM_RESET;
      cfg_scram[1]  <= SCRAM_RESET;
      cfg_wshift[0] <= '0;
      cfg_wshift[1] <= '0;
    end else begin
      if (cfg_apply) begin
        cfg_enable    <= c_enable;
        cfg_solve_en  <= c_solve_en;
        cfg_scram[0]  <= c_scram[0];
        cfg_scram[1]  <= c_scram[1];
      end

      // Shifts change only with the commit that uses them
      if (cfg_apply && c_commit_new) begin
        cfg_wshift[0] <= c_wshift[0];
        cfg_wshift[1] <= c_wshift[1];
      end

      // A transfer sent before hclk saw the commit taken still carries
      // SW_OWN = 1, so it must not hand the set back to software.
      if (cfg_sw_commit_taken) begin
        cfg_sw_own <= 1'b0;
        own_block  <= 1'b1;
      end else if (cfg_apply) begin
        cfg_sw_own <= c_sw_own & ~own_stale;
        own_block  <= own_stale;
      end

      if (cfg_sw_commit_taken || !core_ready) begin
        cfg_sw_commit <= 1'b0;
      end else if (cfg_apply) begin
        cfg_sw_commit <= commit_keep;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot channel, clk side
  // --------------------------------------------------------------------------

  logic              snap_take;
  logic [EVENTS-1:0] event_now;
  logic [EVENTS-1:0] event_pend;
  logic [7:0]        drop_pend;
  logic [8:0]        drop_next;
  logic [15:0]       cov_batch_count;

  assign snap_take = snap_req_c & ~snap_ack_c;

  assign event_now[EV_SOLVE_LATE]    = ev_solve_late;
  assign event_now[EV_REALIGN]       = ev_realign;
  assign event_now[EV_FIFO0_OVF]     = ev_fifo_ovf[0];
  assign event_now[EV_FIFO1_OVF]     = ev_fifo_ovf[1];
  assign event_now[EV_SOLVE_DROPPED] = ev_solve_dropped;
  assign event_now[EV_COMMIT_TAKEN]  = cfg_sw_commit_taken;

  assign drop_next = {1'b0, drop_pend} + {8'd0, ev_smp_drop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack_c      <= 1'b0;
      event_pend      <= '0;
      drop_pend       <= '0;
      cov_batch_count <= '0;
    end else begin
      if (snap_take) begin
        snap_ack_c <= 1'b1;
      end else if (!snap_req_c) begin
        snap_ack_c <= 1'b0;
      end
      if (snap_take) begin
        event_pend <= '0;
        drop_pend  <= '0;
      end else begin
        event_pend <= event_pend | event_now;
        drop_pend  <= drop_next[8] ? 8'hFF : drop_next[7:0];
      end

      // Batches since rst_n or BIST, wrapping
      if (!core_ready) begin
        cov_batch_count <= '0;
      end else if (ev_cov_batch) begin
        cov_batch_count <= cov_batch_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_take) begin
      snap_events  <= event_pend | event_now;
      snap_drops   <= drop_next[8] ? 8'hFF : drop_next[7:0];
      snap_slot    <= st_slot;
      snap_chip    <= st_chip_slot;
      snap_batches <= cov_batch_count;
    end
  end

endmodule
