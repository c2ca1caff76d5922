// ============================================================================
// ulc_factor_store.sv : factor banks, write arbiter and broadcast
// ============================================================================

module ulc_factor_store
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,

  // Factor write port
  input  logic                fac_valid,
  output logic                fac_ready,
  input  logic [FAC_ADDR-1:0] fac_addr,
  input  logic [FAC_WORD-1:0] fac_data,

  // Expansion request
  input  logic                exp_start,
  input  logic [6:0]          exp_entry,
  input  logic                exp_slot,
  input  logic                exp_half,
  output logic                weights_ready,

  // Broadcast to the rows
  output logic                fbc_valid,
  output logic [3:0]          fbc_index,
  output logic                fbc_half,
  output logic [FAC_WORD-1:0] fbc_data
);

  localparam logic [3:0] LAST_WORD = 4'd11;

  // The read of the last word is issued at edge i and the word is broadcast
  // from edge i + 2. A start may follow at edge i + 2 + EXPAND_TAIL, and
  // samp_ready is decided one edge before that from weights_ready, so
  // weights_ready rises at edge i + EXPAND_TAIL.
  localparam int         TAIL_LOAD = EXPAND_TAIL - 1;
  localparam int         TAIL_BITS = $clog2(TAIL_LOAD + 1);

  logic                 gated_clk;
  logic                 clock_enable;

  logic                 write_valid_q;
  logic [FAC_ADDR-1:0]  write_addr_q;
  logic [FAC_WORD-1:0]  write_data_q;
  logic [1:0]           write_bank;
  logic                 write_blocked;
  logic                 accept;
  logic                 write_valid_next;
  logic [1:0]           write_bank_next;
  logic                 ready_q;

  logic                 active_q;
  logic                 pause_q;
  logic [3:0]           word_q;
  logic [6:0]           entry_q;
  logic                 slot_q;
  logic                 half_q;
  logic                 issue;
  logic                 h_word;
  logic [1:0]           issue_bank;
  logic [6:0]           issue_entry;
  logic [3:0]           read_ce_q;
  logic [3:0]           read_ce_next;
  logic [BANK_ADDR-1:0] read_addr_q;
  logic [1:0]           read_bank_q;
  logic [3:0]           read_index_q;
  logic                 read_half_q;
  logic                 data_valid_q;
  logic [1:0]           data_bank_q;
  logic [3:0]           data_index_q;
  logic                 data_half_q;

  logic [3:0]           bank_ce;
  logic [3:0]           bank_we;
  logic [BANK_ADDR-1:0] bank_addr [4];
  logic [FAC_WORD-1:0]  bank_rdata [4];

  logic                 tail_run_q;
  logic [TAIL_BITS-1:0] tail_count_q;

  // ==========================================================================
  // Write port register
  // ==========================================================================

  assign write_bank    = write_addr_q[FAC_ADDR-1 -: 2];
  assign write_blocked = read_ce_q[write_bank];
  assign accept        = fac_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= write_valid_next;
  end

  // The register follows the port except while it holds a blocked write,
  // and ready is low exactly then, so every accepted word is caught without
  // fac_valid in the load enable.
  always_ff @(posedge clk) begin
    if (!(write_valid_q && write_blocked)) begin
      write_addr_q <= fac_addr;
      write_data_q <= fac_data;
    end
  end

  // A read takes the bank, so a waiting write goes in the next cycle, which
  // has no read of that bank. Ready looks one cycle ahead at the read plan.
  assign write_valid_next = accept | (write_valid_q & write_blocked);
  assign write_bank_next  = accept ? fac_addr[FAC_ADDR-1 -: 2] : write_bank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= !(write_valid_next && read_ce_next[write_bank_next]);
  end

  assign fac_ready = ready_q & port_rst_n;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign clock_enable = !rst_n | scan_mode | write_valid_q | exp_start | active_q |
                        (|read_ce_q) | data_valid_q | fbc_valid;

  ulc_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  // Words 0..3 are the V/P words of banks 0..3, words 4..11 the H words of
  // layers 0..7, and layer l lies in bank l / 2.
  assign issue       = active_q & !pause_q & !exp_start;
  assign h_word      = word_q[3] | word_q[2];
  assign issue_bank  = h_word ? word_q[2:1] ^ 2'b10 : word_q[1:0];
  assign issue_entry = entry_q + (h_word ? {6'd0, word_q[0]} : 7'd2);

  always_comb begin
    read_ce_next = '0;
    if (issue)
      read_ce_next[issue_bank] = 1'b1;
  end

  // A new request abandons the expansion in flight.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      pause_q   <= 1'b0;
      read_ce_q <= '0;
    end else begin
      read_ce_q <= read_ce_next;
      if (exp_start) begin
        active_q <= 1'b1;
        pause_q  <= 1'b0;
      end else if (active_q) begin
        pause_q <= !pause_q;
        if (issue && word_q == LAST_WORD)
          active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (exp_start) begin
      word_q  <= '0;
      entry_q <= exp_entry;
      slot_q  <= exp_slot;
      half_q  <= exp_half;
    end else if (issue) begin
      word_q <= word_q + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      read_addr_q  <= {slot_q, issue_entry};
      read_bank_q  <= issue_bank;
      read_index_q <= word_q;
      read_half_q  <= half_q;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_ce[bank]   = read_ce_q[bank] | (write_valid_q && write_bank == 2'(bank));
    assign bank_we[bank]   = !read_ce_q[bank] & write_valid_q && write_bank == 2'(bank);
    assign bank_addr[bank] = read_ce_q[bank] ? read_addr_q : write_addr_q[BANK_ADDR-1:0];

    ulc_factor_ram u_ram (
      .clk   (gated_clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (write_data_q),
      .rdata (bank_rdata[bank])
    );
  end

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      fbc_valid    <= 1'b0;
    end else begin
      data_valid_q <= |read_ce_q;
      fbc_valid    <= data_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|read_ce_q) begin
      data_bank_q  <= read_bank_q;
      data_index_q <= read_index_q;
      data_half_q  <= read_half_q;
    end
    if (data_valid_q) begin
      fbc_index <= data_index_q;
      fbc_half  <= data_half_q;
      fbc_data  <= bank_rdata[data_bank_q];
    end
  end

  // ==========================================================================
  // Weights complete
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || exp_start) begin
      tail_run_q    <= 1'b0;
      weights_ready <= 1'b0;
    end else if (issue && word_q == LAST_WORD) begin
      tail_run_q   <= 1'b1;
      tail_count_q <= TAIL_BITS'(TAIL_LOAD);
    end else if (tail_run_q) begin
      if (tail_count_q == '0) begin
        tail_run_q    <= 1'b0;
        weights_ready <= 1'b1;
      end else begin
        tail_count_q <= tail_count_q - 1'b1;
      end
    end
  end

endmodule
