// ============================================================================
// ceq_mbist.sv : March C- controller and bank clear
// ============================================================================

module ceq_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_start_req,
  input  logic       sched_idle,
  output logic       core_ready,
  output logic       busy,
  output logic       done,
  output logic       mb_func_en,
  output logic       mb_bist_en,
  output logic       mb_men,
  output logic       mb_wen,
  output logic       mb_ren,
  output logic [7:0] mb_addr,
  output logic       mb_data,
  output logic       mb_cmp,
  output logic       mb_clr_fail
);

  // March C- elements: up w0, up r0w1, up r1w0, down r0w1, down r1w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [3:0] {
    M_HOLD,
    M_FENCE,
    M_ENTER,
    M_MARCH,
    M_CLEAR,
    M_DRAIN,
    M_LEAVE,
    M_WAKE,
    M_RUN
  } mbist_state_t;

  mbist_state_t state;
  logic [1:0]   step;
  logic         march_run;
  logic [2:0]   element;
  logic [7:0]   addr;
  logic         second;

  // --------------------------------------------------------------------------
  // Start request from the TAP register
  // --------------------------------------------------------------------------

  logic start_req;
  logic start;

  ceq_sync u_sync_start (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start_req),
    .q     (start_req)
  );

  // busy stays high after the run until the request is withdrawn, which
  // makes it the acknowledge of the four-phase handshake with tck.
  assign start = (state == M_RUN) & start_req & ~busy;

  // --------------------------------------------------------------------------
  // Current March operation
  // --------------------------------------------------------------------------

  logic two_ops;
  logic down;
  logic op_read;
  logic op_data;
  logic last_addr;
  logic [7:0] first_addr_next;

  assign two_ops   = (element != 3'd0) & (element != LAST_ELEMENT);
  assign down      = (element == 3'd3) | (element == 3'd4);
  assign op_read   = (element == LAST_ELEMENT) | (two_ops & ~second);
  assign last_addr = down ? (addr == 8'd0) : (addr == 8'hFF);

  // Background of elements 1 to 4 is 0, 1, 0, 1; reads expect it, writes invert it
  always_comb begin
    if (!two_ops) begin
      op_data = 1'b0;
    end else begin
      op_data = ~element[0] ^ second;
    end
  end

  assign first_addr_next = ((element == 3'd2) | (element == 3'd3)) ? 8'hFF : 8'h00;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= M_FENCE;
      step      <= '0;
      march_run <= 1'b0;
      element   <= '0;
      addr      <= '0;
      second    <= 1'b0;
      busy      <= 1'b0;
      done      <= 1'b0;
    end else begin
      case (state)

        M_RUN: begin
          if (start) begin
            busy      <= 1'b1;
            done      <= 1'b0;
            march_run <= 1'b1;
            step      <= '0;
            state     <= M_HOLD;
          end else if (busy && !start_req) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end

        // core_ready is low from the cycle after entry, so sched_idle is
        // trusted only after two cycles
        M_HOLD: begin
          if (step != 2'd2) begin
            step <= step + 1'b1;
          end else if (sched_idle) begin
            step  <= '0;
            state <= M_FENCE;
          end
        end

        M_FENCE: begin
          step <= step + 1'b1;
          if (step == 2'd1) begin
            step  <= '0;
            state <= M_ENTER;
          end
        end

        M_ENTER: begin
          step <= step + 1'b1;
          if (step == 2'd1) begin
            step    <= '0;
            element <= '0;
            addr    <= '0;
            second  <= 1'b0;
            state   <= march_run ? M_MARCH : M_CLEAR;
          end
        end

        M_MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_addr) begin
              addr <= down ? addr - 1'b1 : addr + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              addr  <= '0;
              state <= M_CLEAR;
            end else begin
              element <= element + 1'b1;
              addr    <= first_addr_next;
            end
          end
        end

        M_CLEAR: begin
          addr <= addr + 1'b1;
          if (addr == 8'hFF) begin
            state <= M_DRAIN;
          end
        end

        M_DRAIN: begin
          step <= step + 1'b1;
          if (step == 2'd1) begin
            step  <= '0;
            state <= M_LEAVE;
          end
        end

        M_LEAVE: begin
          step <= step + 1'b1;
          if (step == 2'd1) begin
            step  <= '0;
            state <= M_WAKE;
          end
        end

        default: begin
          state <= M_RUN;
        end

      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Registered broadcast to the collars and the core
  // --------------------------------------------------------------------------

  logic access;
  logic access_write;

  assign access       = (state == M_MARCH) | (state == M_CLEAR);
  assign access_write = (state == M_CLEAR) | ((state == M_MARCH) & ~op_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready  <= 1'b0;
      mb_func_en  <= 1'b0;
      mb_bist_en  <= 1'b0;
      mb_men      <= 1'b0;
      mb_wen      <= 1'b0;
      mb_ren      <= 1'b0;
      mb_addr     <= '0;
      mb_data     <= 1'b0;
      mb_cmp      <= 1'b0;
      mb_clr_fail <= 1'b0;
    end else begin
      core_ready  <= (state == M_RUN) & ~start;
      mb_func_en  <= (state == M_RUN) | (state == M_HOLD) | (state == M_WAKE);
      mb_bist_en  <= (state == M_ENTER) | access | (state == M_DRAIN);
      mb_men      <= access;
      mb_wen      <= access_write;
      mb_ren      <= access & ~access_write;
      mb_addr     <= addr;
      mb_data     <= (state == M_MARCH) & op_data;
      mb_cmp      <= (state == M_MARCH) & op_read;
      mb_clr_fail <= start;
    end
  end

endmodule
