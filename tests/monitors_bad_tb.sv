// ============================================================================
// monitors_bad_tb.sv : interface monitors against good and faulty traffic
// ============================================================================

`timescale 1ns/1ps

typedef enum int {FAULT_NONE, FAULT_ADDRESS, FAULT_DATA, FAULT_DROP, FAULT_REPEAT, FAULT_STRAY, FAULT_GATE_OPEN,
                  FAULT_GATE_CLOSED, FAULT_GATE_INVERTED, FAULT_GATE_DOUBLE} fault_t;

// Partition stand-in: the expansion unit between the broadcast monitor and
// the lane buffers, each clocked through its own write gate, with a fault
// injected into one lane's write port or gate
module monitors_bad_row
  import ulc_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         seq_start,
  input logic         seq_half,
  input logic         fbc_valid,
  input logic [3:0]   fbc_index,
  input logic         fbc_half,
  input logic [191:0] fbc_data,
  input int           fault_lane,
  input fault_t       fault_kind
);

  logic                           reset_n;
  logic [LANES-1:0]               write_enable;
  logic [LANES*WBUF_ADDR-1:0]     write_address;
  logic [LANES*2*FACTOR_BITS-1:0] write_data;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  ulc_expansion u_expansion (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .row_id        (2'd0),
    .fbc_valid     (fbc_valid),
    .fbc_index     (fbc_index),
    .fbc_half      (fbc_half),
    .fbc_data      (fbc_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  ulc_fbc_monitor u_fbc_monitor (
    .clk       (clk),
    .rst_n     (rst_n),
    .row_id    (2'd0),
    .seq_start (seq_start),
    .seq_half  (seq_half),
    .fbc_valid (fbc_valid),
    .fbc_index (fbc_index),
    .fbc_half  (fbc_half),
    .fbc_data  (fbc_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int PER_EXPANSION = (64 - lane + LANES - 1) / LANES;

    logic        enable;
    logic        gate_enable;
    logic        gate_clock;
    logic        write_clock;
    logic        buffer_clock;
    logic        glitch = 1'b0;
    logic [4:0]  address;
    logic [45:0] data;
    logic        enable_before;
    logic [4:0]  address_before;
    logic [45:0] data_before;
    int          writes = 0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      enable_before  <= write_enable[lane];
      address_before <= write_address[WBUF_ADDR*lane +: WBUF_ADDR];
      data_before    <= {22'h0, write_data[2*FACTOR_BITS*lane +: 2*FACTOR_BITS]};
      if (write_enable[lane])
        writes <= writes + 1;
    end

    // The fault hits the lane's third write, or the cycle after the last
    // write of the first expansion
    always_comb begin
      enable  = write_enable[lane];
      address = write_address[WBUF_ADDR*lane +: WBUF_ADDR];
      data    = {22'h0, write_data[2*FACTOR_BITS*lane +: 2*FACTOR_BITS]};
      if (fault_lane == lane && write_enable[lane] && writes == 2) begin
        if (fault_kind == FAULT_ADDRESS)
          address = address ^ 5'b00010;
        if (fault_kind == FAULT_DATA)
          data = data ^ 46'h800;
        if (fault_kind == FAULT_DROP)
          enable = 1'b0;
      end
      if (fault_lane == lane && fault_kind == FAULT_REPEAT && enable_before && !write_enable[lane]
          && writes == PER_EXPANSION) begin
        enable  = 1'b1;
        address = address_before;
        data    = data_before;
      end
      if (fault_lane == lane && fault_kind == FAULT_STRAY && rst_n && !reset_n)
        enable = 1'b1;
    end

    // Write gate as in the lane buffer, with its own faults: open in every
    // cycle, closed at the third write, or on the inverted clock
    always_comb begin
      gate_enable = enable;
      gate_clock  = clk;
      if (fault_lane == lane && fault_kind == FAULT_GATE_OPEN)
        gate_enable = 1'b1;
      if (fault_lane == lane && fault_kind == FAULT_GATE_CLOSED && write_enable[lane] && writes == 2)
        gate_enable = 1'b0;
      if (fault_lane == lane && fault_kind == FAULT_GATE_INVERTED)
        gate_clock = !clk;
    end

    ulc_clock_gate u_write_gate (
      .clk_in      (gate_clock),
      .enable      (gate_enable),
      .test_enable (1'b0),
      .clk_out     (write_clock)
    );

    // A glitch in the same time step gives a second wclk edge at each write
    always @(posedge write_clock)
      if (fault_lane == lane && fault_kind == FAULT_GATE_DOUBLE) begin
        glitch = 1'b1;
        #0 glitch = 1'b0;
      end

    assign buffer_clock = write_clock & !glitch;

    // The write monitor comes from the bind file, as in the bench
    fakeregfile_32x46 u_regfile (
      .rdata_out (read_word),
      .raddr_in  (5'd0),
      .ren_in    (1'b1),
      .wdata_in  (data),
      .waddr_in  (address),
      .wen_in    (enable),
      .wmask_in  ({46{1'b1}}),
      .rclk      (clk),
      .wclk      (buffer_clock)
    );
  end

endmodule

module monitors_bad_tb;

  import ulc_tb_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         seq_start = 1'b0;
  logic         seq_half = 1'b1;
  logic         fbc_valid = 1'b0;
  logic [3:0]   fbc_index = '0;
  logic         fbc_half = 1'b0;
  logic [191:0] fbc_data = '0;
  int           fault_lane = -1;
  fault_t       fault_kind = FAULT_NONE;
  string        case_name = "good";
  longint       clk_edge = 0;

  monitors_bad_row u_row0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .seq_start  (seq_start),
    .seq_half   (seq_half),
    .fbc_valid  (fbc_valid),
    .fbc_index  (fbc_index),
    .fbc_half   (fbc_half),
    .fbc_data   (fbc_data),
    .fault_lane (fault_lane),
    .fault_kind (fault_kind)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk)
    clk_edge++;

  function automatic logic [191:0] random_factors();
    logic [191:0] word;
    int value;
    for (int f = 0; f < 16; f++) begin
      value = random_signed(12);
      word[12 * f +: 12] = value[11:0];
    end
    return word;
  endfunction

  // Stimulus changes 100 ps after an edge, clear of every clocked process
  task automatic next_edge();
    @(posedge clk);
    #0.1;
  endtask

  // ==========================================================================
  // Broadcast of one expansion, with the faults of the broadcast cases
  // ==========================================================================

  // Posted with start edge s; word k is taken by the partition at s + 5 + 2k
  longint last_start = 0;

  task automatic expansion(bit half, int words = 12, int reset_word = -1, longint start = -1);
    logic [191:0] content [12];
    int           order [12];
    int           delay;
    for (int k = 0; k < 12; k++) begin
      content[k] = random_factors();
      order[k]   = k;
    end
    if (case_name == "fbc_order") begin
      order[4] = 5;
      order[5] = 4;
    end
    delay = case_name == "fbc_late" ? 1 : 0;
    if (start < 0)
      start = clk_edge;
    last_start = start;
    expansion_post(start, content);
    for (int k = 0; k < words; k++) begin
      while (clk_edge < start + 4 + 2 * k + delay)
        next_edge();
      fbc_valid = 1'b1;
      fbc_index = 4'(order[k]);
      fbc_half  = case_name == "fbc_half" && k == 7 ? !half : half;
      fbc_data  = case_name == "fbc_data" && k == 9 ? content[order[k]] ^ 192'h1 : content[order[k]];

      // The word is due at the first edge of the reset
      if (k == reset_word) begin
        #0.1;
        rst_n = 1'b0;
      end
      next_edge();
      fbc_valid = 1'b0;
      if (case_name == "fbc_hold" && k == 2)
        fbc_data = ~content[order[k]];
      if (k == reset_word) begin
        repeat (5) next_edge();
        rst_n = 1'b1;
        repeat (4) next_edge();
        break;
      end
    end
    if (case_name == "fbc_repeat") begin
      next_edge();
      fbc_valid = 1'b1;
      next_edge();
      fbc_valid = 1'b0;
    end
  endtask

  task automatic subcarrier_start(bit half);
    seq_half = half;
    next_edge();
    seq_start = 1'b1;
    next_edge();
    seq_start = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_sequence();
    #0.2;
    rst_n = 1'b0;
    repeat (5) next_edge();
    rst_n = 1'b1;
    repeat (4) next_edge();

    // Expansion after reset into half 1, then a group start that reads it
    expansion(1'b1);
    repeat (20) next_edge();
    if (case_name == "fbc_idle")
      fbc_valid = 1'b1;
    subcarrier_start(1'b1);
    fbc_valid = 1'b0;

    // The next expansion into half 0, cut after 7 words by one that starts
    // between the reads of words 6 and 7, and a short burst for the count case
    expansion(1'b0, 7);
    expansion(1'b0, case_name == "fbc_count" ? 11 : 12, -1, last_start + 15);
    repeat (30) next_edge();

    // Reset in the middle of an expansion, then one more from reset
    expansion(1'b0, 12, 5);
    expansion(1'b1);
    repeat (30) next_edge();
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    random_seed(7);
    partition_lanes = ulc_pkg::LANES;
    case (case_name)
      "write_address": fault_kind = FAULT_ADDRESS;
      "write_data":    fault_kind = FAULT_DATA;
      "write_missing": fault_kind = FAULT_DROP;
      "write_double":  fault_kind = FAULT_REPEAT;
      "write_reset":   fault_kind = FAULT_STRAY;
      "gate_open":     fault_kind = FAULT_GATE_OPEN;
      "gate_closed":   fault_kind = FAULT_GATE_CLOSED;
      "gate_inverted": fault_kind = FAULT_GATE_INVERTED;
      "gate_double":   fault_kind = FAULT_GATE_DOUBLE;
      default:         fault_kind = FAULT_NONE;
    endcase
    fault_lane = 1;

    run_sequence();

    $display("NOTE  case %s: %0d broadcast words and %0d weight writes checked over %0d clk edges, %0d monitor errors",
             case_name, words_checked, writes_checked, clk_edge, monitor_errors);
    if (write_monitors != ulc_pkg::LANES) begin
      $display("ERROR MONITORS: %0d weight-write monitors in place, expected %0d", write_monitors, ulc_pkg::LANES);
      monitor_errors++;
    end
    if (words_checked < 40 || writes_checked < 3 * 64) begin
      $display("ERROR MONITORS: too little was checked");
      monitor_errors++;
    end
    if (monitor_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("monitors found %0d errors", monitor_errors);
    end
    $finish;
  end

endmodule
