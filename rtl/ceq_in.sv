// ============================================================================
// ceq_in.sv : sample capture, alignment and chip counters
// ============================================================================

module ceq_in
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        cfg_enable,
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [95:0] smp_data,
  output logic        word_valid,
  output logic [95:0] word,
  output logic        phase,
  output logic [15:0] chip,
  output logic [3:0]  slot,
  output logic [11:0] chip_slot,
  output logic        aligned,
  output logic        realign,
  output logic        slot_end,
  output logic        drop
);

  localparam int GAP_W = 5;

  // --------------------------------------------------------------------------
  // Acceptance of the word on the port
  // --------------------------------------------------------------------------

  // Cycles from the last accepted word in the input register to a word
  // that would enter it now, saturating
  logic [GAP_W-1:0] spacing;
  logic             spaced;
  logic             expect_start;
  logic             accept;
  logic             restart;
  logic             refuse;
  logic             next_phase;
  logic [15:0]      next_chip;
  logic [11:0]      next_chip_slot;
  logic [3:0]       next_slot;

  assign spaced       = spacing >= GAP_W'(MIN_WORD_GAP);
  assign expect_start = (next_chip == '0) & ~next_phase;

  always_comb begin
    accept  = 1'b0;
    restart = 1'b0;
    refuse  = 1'b0;
    // Words during a clear count as drops whatever ENABLE says
    if (smp_valid && !core_ready) begin
      refuse = 1'b1;
    end else if (smp_valid && cfg_enable) begin
      if (!aligned) begin
        accept  = smp_sof & spaced;
        restart = smp_sof & spaced;
      end else if (!spaced) begin
        refuse = 1'b1;
      end else begin
        accept  = 1'b1;
        restart = smp_sof & ~expect_start;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (accept) begin
      word <= smp_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      realign    <= 1'b0;
      drop       <= 1'b0;
      spacing    <= '1;
    end else begin
      word_valid <= accept;
      realign    <= accept & restart & aligned;
      drop       <= refuse;
      if (!core_ready) begin
        spacing <= '1;
      end else if (accept) begin
        spacing <= GAP_W'(1);
      end else if (spacing != '1) begin
        spacing <= spacing + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase, chip and slot counters
  // --------------------------------------------------------------------------

  // phase, chip, chip_slot and slot describe the word in the input register,
  // the next_ values the word expected after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned        <= 1'b0;
      phase          <= 1'b0;
      chip           <= '0;
      chip_slot      <= '0;
      slot           <= '0;
      slot_end       <= 1'b0;
      next_phase     <= 1'b0;
      next_chip      <= '0;
      next_chip_slot <= '0;
      next_slot      <= '0;
    end else if (!core_ready || !cfg_enable) begin
      aligned        <= 1'b0;
      phase          <= 1'b0;
      chip           <= '0;
      chip_slot      <= '0;
      slot           <= '0;
      slot_end       <= 1'b0;
      next_phase     <= 1'b0;
      next_chip      <= '0;
      next_chip_slot <= '0;
      next_slot      <= '0;
    end else begin
      slot_end <= 1'b0;
      if (accept) begin
        aligned <= 1'b1;
        if (restart) begin
          phase          <= 1'b0;
          chip           <= '0;
          chip_slot      <= '0;
          slot           <= '0;
          next_phase     <= 1'b1;
          next_chip      <= '0;
          next_chip_slot <= '0;
          next_slot      <= '0;
        end else begin
          phase      <= next_phase;
          chip       <= next_chip;
          chip_slot  <= next_chip_slot;
          slot       <= next_slot;
          next_phase <= ~next_phase;
          slot_end   <= next_phase & (next_chip_slot == 12'(SLOT_CHIPS - 1));
          if (next_phase) begin
            if (next_chip == 16'(RADIO_CHIPS - 1)) begin
              next_chip      <= '0;
              next_chip_slot <= '0;
              next_slot      <= '0;
            end else if (next_chip_slot == 12'(SLOT_CHIPS - 1)) begin
              next_chip      <= next_chip + 1'b1;
              next_chip_slot <= '0;
              next_slot      <= next_slot + 1'b1;
            end else begin
              next_chip      <= next_chip + 1'b1;
              next_chip_slot <= next_chip_slot + 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
