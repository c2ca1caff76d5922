// ============================================================================
// ulc_fbc_monitor.sv : factor broadcast checks at a partition's pins
// ============================================================================

`timescale 1ns/1ps

module ulc_fbc_monitor
  import ulc_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic [1:0]   row_id,
  input logic         seq_start,
  input logic         seq_half,
  input logic         fbc_valid,
  input logic [3:0]   fbc_index,
  input logic         fbc_half,
  input logic [191:0] fbc_data
);

  typedef struct {
    longint due_edge;
    int     expansion;
    int     word;
  } due_word_t;

  due_word_t    schedule [$];
  longint       edge_count = 0;
  int           expansions_seen = 0;
  bit           judging = 1'b0;
  bit           in_reset = 1'b0;
  bit           reset_before = 1'b1;
  bit           start_known = 1'b0;
  bit           word_held = 1'b0;
  logic         start_half = 1'b0;
  int           half_expansion = -1;
  logic         expansion_half = 1'b1;
  logic [3:0]   index_before = '0;
  logic         half_before = 1'b0;
  logic [191:0] data_before = '0;

  initial
    fbc_monitors++;

  always @(posedge clk) begin : check
    int           row;
    due_word_t    item;
    due_word_t    kept [$];
    longint       start;
    logic [191:0] word;
    bit           due;
    edge_count++;
    row = int'(row_id);

    // A new expansion abandons the words of the one in flight that were not
    // read by its start edge s, which are those due after s + 3.
    while (expansions_seen < expansions.size()) begin
      start = expansions[expansions_seen].start_edge;
      kept.delete();
      foreach (schedule[i])
        if (schedule[i].due_edge <= start + 3)
          kept.push_back(schedule[i]);
      schedule = kept;
      for (int k = 0; k < 12; k++) begin
        item.due_edge  = start + 5 + 2 * k;
        item.expansion = expansions_seen;
        item.word      = k;
        schedule.push_back(item);
      end
      expansions_seen++;
    end

    // Reset: the word due at the first edge still comes, none after it
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        kept.delete();
        foreach (schedule[i])
          if (schedule[i].due_edge <= edge_count)
            kept.push_back(schedule[i]);
        schedule = kept;
        broadcast_reset(row, edge_count);
      end else begin
        schedule.delete();
      end
      in_reset    = 1'b1;
      start_known = 1'b0;
    end else begin
      in_reset = 1'b0;
    end

    if (judging) begin
      while (schedule.size() > 0 && schedule[0].due_edge < edge_count) begin
        item = schedule.pop_front();
        monitor_fail("FBC_MISSING", $sformatf("row %0d: word %0d of the expansion started at edge %0d was due at edge %0d",
                     row, item.word, expansions[item.expansion].start_edge, item.due_edge));
      end
      due = schedule.size() > 0 && schedule[0].due_edge == edge_count;

      if (due) begin
        item = schedule.pop_front();
        word = expansions[item.expansion].words[item.word];
        if (item.expansion != half_expansion) begin
          half_expansion = item.expansion;
          expansion_half = start_known ? !start_half : 1'b1;
        end
        if (fbc_valid !== 1'b1) begin
          monitor_fail("FBC_MISSING", $sformatf("row %0d: fbc_valid %b at edge %0d, where word %0d of the expansion %s %0d is due",
                       row, fbc_valid, edge_count, item.word, "started at edge", expansions[item.expansion].start_edge));
        end else begin
          words_checked++;
          if (fbc_index !== 4'(item.word))
            monitor_fail("FBC_ORDER", $sformatf("row %0d: fbc_index %0d at edge %0d, expected word %0d", row, fbc_index,
                         edge_count, item.word));
          if (fbc_data !== word)
            monitor_fail("FBC_DATA", $sformatf("row %0d: word %0d at edge %0d is %h, expected %h", row, item.word,
                         edge_count, fbc_data, word));
          if (fbc_half !== expansion_half)
            monitor_fail("FBC_HALF", $sformatf("row %0d: word %0d at edge %0d has fbc_half %b, expected %b", row,
                         item.word, edge_count, fbc_half, expansion_half));
        end
      end else if (fbc_valid !== 1'b0) begin
        monitor_fail("FBC_VALID", $sformatf("row %0d: fbc_valid %b at edge %0d with no word due (fbc_index %0d)", row,
                     fbc_valid, edge_count, fbc_index));
      end else if (word_held && (fbc_index !== index_before || fbc_half !== half_before || fbc_data !== data_before)) begin
        monitor_fail("FBC_HOLD", $sformatf("row %0d: fbc_index, fbc_half or fbc_data changed at edge %0d %s", row,
                     edge_count, "with fbc_valid low"));
      end
    end

    // Words that the partition takes, for the weight-write checks
    if (judging && fbc_valid === 1'b1 && rst_n === 1'b1 && !reset_before)
      broadcast_taken(row, edge_count, fbc_index, fbc_half, fbc_data);

    if (rst_n === 1'b1 && seq_start === 1'b1) begin
      start_known = 1'b1;
      start_half  = seq_half;
    end
    // Judged from the edge after the first reset edge, which clears the top's
    // broadcast register. A reset may load a word that was read before it, so
    // the hold applies from the first word after each reset.
    if (rst_n !== 1'b1)
      judging = 1'b1;
    if (rst_n !== 1'b1)
      word_held = 1'b0;
    else if (fbc_valid === 1'b1)
      word_held = 1'b1;
    reset_before = rst_n !== 1'b1;
    index_before = fbc_index;
    half_before  = fbc_half;
    data_before  = fbc_data;
  end

endmodule
