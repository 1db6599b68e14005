// ============================================================================
// ceq_tb_source.sv : sample word source playing vector records
// ============================================================================

module ceq_tb_source #(
  parameter int RECORDS = 16384
) (
  input  logic        clk,
  input  longint      cycle,
  output logic        smp_valid,
  output logic        smp_sof,
  output logic [95:0] smp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // Record fields
  localparam int END_BIT    = 159;
  localparam int PAUSE_BIT  = 158;
  localparam int MARK_BIT   = 157;
  localparam int SOF_BIT    = 156;

  logic [159:0] records [RECORDS];
  longint       word_cycle [RECORDS];
  longint       drives [$];

  int  last_mark;
  int  pauses;
  int  releases;
  int  skip_to;
  int  resume_gap;
  bit  paused;
  bit  done;
  event changed;

  initial begin
    smp_valid  = 1'b0;
    smp_sof    = 1'b0;
    smp_data   = '0;
    last_mark  = 0;
    pauses     = 0;
    releases   = 0;
    skip_to    = 0;
    resume_gap = 0;
    paused     = 1'b0;
    done       = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Control from the test
  // --------------------------------------------------------------------------

  task automatic load(input string file);
    for (int i = 0; i < RECORDS; i++) begin
      records[i] = '0;
    end
    records[0][END_BIT] = 1'b1;
    $readmemh(file, records);
  endtask

  task automatic resume();
    releases++;
    -> changed;
  endtask

  // The next pause after the last release
  task automatic wait_paused();
    while (!(paused && pauses > releases)) begin
      @(changed);
    end
  endtask

  task automatic wait_mark(input int id);
    while (last_mark < id) begin
      @(changed);
    end
  endtask

  task automatic wait_done();
    while (!done) begin
      @(changed);
    end
  endtask

  // Jump to a record and stop driving at once
  task automatic skip(input int record);
    skip_to = record;
  endtask

  // Words driven in the half-open cycle window [from, to)
  function automatic int words_between(input longint from, input longint to);
    int count = 0;
    foreach (drives[i]) begin
      if (drives[i] >= from && drives[i] < to) begin
        count++;
      end
    end
    return count;
  endfunction

  // One word outside the records, at the next falling edge
  task automatic drive_word(input logic [95:0] data, input logic sof);
    @(negedge clk);
    smp_valid <= 1'b1;
    smp_sof   <= sof;
    smp_data  <= data;
    drives.push_back(cycle);
    @(negedge clk);
    smp_valid <= 1'b0;
    smp_sof   <= 1'b0;
  endtask

  // Words at count consecutive rising edges, the first at the edge that takes
  // cycle to first_edge; on_time is 0 if that edge had already passed
  task automatic drive_words_at(input logic [95:0] data, input longint first_edge, input int count,
                                output bit on_time);
    @(negedge clk);
    on_time = cycle < first_edge;
    while (cycle < first_edge - 1) begin
      @(negedge clk);
    end
    for (int i = 0; i < count; i++) begin
      smp_valid <= 1'b1;
      smp_sof   <= 1'b0;
      smp_data  <= data;
      drives.push_back(cycle);
      @(negedge clk);
    end
    smp_valid <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Player
  // --------------------------------------------------------------------------

  task automatic drive(input logic [159:0] record, input int index, input bit first);
    smp_valid <= 1'b1;
    smp_sof   <= record[SOF_BIT];
    smp_data  <= record[95:0];
    drives.push_back(cycle);
    if (first) begin
      word_cycle[index] = cycle;
      if (record[MARK_BIT]) begin
        last_mark = int'(record[155:148]);
        -> changed;
      end
    end
  endtask

  task automatic play();
    int index = 0;
    forever begin
      logic [159:0] record;
      int gap;
      int repeats;
      bit skipped;

      if (skip_to > index) begin
        index = skip_to;
      end
      record = records[index];
      if (record[END_BIT]) begin
        break;
      end

      if (record[PAUSE_BIT]) begin
        @(negedge clk);
        smp_valid <= 1'b0;
        smp_sof   <= 1'b0;
        pauses++;
        resume_gap = int'(record[111:96]);
        paused = 1'b1;
        -> changed;
        while (releases < pauses) begin
          @(changed);
        end
        paused = 1'b0;
      end

      gap = int'(record[111:96]);
      repeats = int'(record[147:128]);
      skipped = 1'b0;
      for (int g = 0; g < gap; g++) begin
        @(negedge clk);
        smp_valid <= 1'b0;
        smp_sof   <= 1'b0;
        if (skip_to > index) begin
          skipped = 1'b1;
          break;
        end
      end
      if (skipped) begin
        continue;
      end
      drive(record, index, 1'b1);

      for (int r = 0; r < repeats; r++) begin
        for (int g = 0; g < gap; g++) begin
          @(negedge clk);
          smp_valid <= 1'b0;
          smp_sof   <= 1'b0;
        end
        drive(record, index, 1'b0);
      end
      index++;
    end

    @(negedge clk);
    smp_valid <= 1'b0;
    smp_sof   <= 1'b0;
    done = 1'b1;
    -> changed;
  endtask

endmodule
