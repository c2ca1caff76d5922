// ============================================================================
// ulc_reg_file.sv : control and status registers in the core clock
// ============================================================================

module ulc_reg_file
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Access from the register port
  input  logic         access,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,

  // Status and events
  input  logic         active_slot,
  input  logic         framed,
  input  logic         prefetch_slot,
  input  logic         sos_early,
  input  logic         sos_missing,

  // Controls
  output logic         enable,
  output logic         enable_next,
  output logic         slot,
  output logic [7:0]   nprb,
  output logic [8*GAIN_BITS-1:0]  gain,
  output logic [8*SHIFT_BITS-1:0] shift,
  output logic         full_range
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [7:0]            ADDR_ID          = 8'h00;
  localparam logic [7:0]            ADDR_CTRL        = 8'h01;
  localparam logic [7:0]            ADDR_NPRB        = 8'h02;
  localparam logic [7:0]            ADDR_STATUS      = 8'h03;
  localparam logic [7:0]            ADDR_SOS_EARLY   = 8'h04;
  localparam logic [7:0]            ADDR_SOS_MISSING = 8'h05;
  localparam logic [7:0]            ADDR_OPTIONS     = 8'h06;
  localparam logic [4:0]            ADDR_GAIN_BASE   = 5'b00001;

  localparam logic [31:0]           ID_VALUE         = 32'h554C_0000 + 32'(LANES);

  // Unity gain, 0x4000 / 2^14
  localparam logic [GAIN_BITS-1:0]  GAIN_RESET       = GAIN_BITS'(16'h4000);
  localparam logic [SHIFT_BITS-1:0] SHIFT_RESET      = SHIFT_BITS'(14);
  localparam logic [15:0]           COUNT_MAX        = 16'hFFFF;

  logic        write;
  logic        gain_access;
  logic [2:0]  gain_layer;
  logic [7:0]  nprb_wdata;
  logic        nprb_legal;
  logic [15:0] early_count;
  logic [15:0] missing_count;

  assign write       = access & access_write;
  assign gain_access = access_addr[7:3] == ADDR_GAIN_BASE;
  assign gain_layer  = access_addr[2:0];
  assign nprb_wdata  = access_wdata[7:0];
  assign nprb_legal  = nprb_wdata != 8'd0 && nprb_wdata <= 8'(NPRB_MAX);

  // Bits above the widest field
  logic unused_wdata;

  assign unused_wdata = ^access_wdata[31:22];

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      slot   <= 1'b0;
      nprb   <= 8'(NPRB_RESET);
    end else if (write) begin
      if (access_addr == ADDR_CTRL) begin
        enable <= access_wdata[0];
        slot   <= access_wdata[1];
      end
      if (access_addr == ADDR_NPRB && nprb_legal)
        nprb <= nprb_wdata;
    end
  end

  // Value of ENABLE after this edge, for the one-cycle-ahead sample ready
  assign enable_next = (write && access_addr == ADDR_CTRL) ? access_wdata[0] : enable;

  // Gain and shift per layer, one register each with a decoded write
  for (genvar layer = 0; layer < 8; layer++) begin : g_gain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gain[GAIN_BITS*layer +: GAIN_BITS] <= GAIN_RESET;
        shift[SHIFT_BITS*layer +: SHIFT_BITS] <= SHIFT_RESET;
      end else if (write && gain_access && gain_layer == 3'(layer)) begin
        gain[GAIN_BITS*layer +: GAIN_BITS] <= access_wdata[GAIN_BITS-1:0];
        shift[SHIFT_BITS*layer +: SHIFT_BITS] <= access_wdata[16 +: SHIFT_BITS];
      end
    end
  end

  // OPTIONS: FULL_RANGE only
  logic options_write;

  assign options_write = write && access_addr == ADDR_OPTIONS;

  always_ff @(posedge clk) begin
    if (!rst_n)
      full_range <= 1'b0;
    else if (options_write)
      full_range <= access_wdata[0];
  end

  // The write's edge is the one at which the gain unit takes the new value.
  assert property (@(posedge clk) options_write && rst_n |=> full_range == $past(access_wdata[0]))
    else $error("OPTIONS.FULL_RANGE did not take the write data at the edge after the write");

  // ==========================================================================
  // Framing counters
  // ==========================================================================

  // A write clears the count; an event in the same cycle counts after the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_count   <= '0;
      missing_count <= '0;
    end else begin
      if (write && access_addr == ADDR_SOS_EARLY)
        early_count <= 16'(sos_early);
      else if (sos_early && early_count != COUNT_MAX)
        early_count <= early_count + 16'd1;

      if (write && access_addr == ADDR_SOS_MISSING)
        missing_count <= 16'(sos_missing);
      else if (sos_missing && missing_count != COUNT_MAX)
        missing_count <= missing_count + 16'd1;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    access_rdata = '0;
    if (gain_access) begin
      access_rdata[GAIN_BITS-1:0]    = gain[GAIN_BITS*gain_layer +: GAIN_BITS];
      access_rdata[16 +: SHIFT_BITS] = shift[SHIFT_BITS*gain_layer +: SHIFT_BITS];
    end else begin
      case (access_addr)
        ADDR_ID:          access_rdata = ID_VALUE;
        ADDR_CTRL:        access_rdata[1:0] = {slot, enable};
        ADDR_NPRB:        access_rdata[7:0] = nprb;
        ADDR_STATUS:      access_rdata[2:0] = {prefetch_slot, framed, active_slot};
        ADDR_SOS_EARLY:   access_rdata[15:0] = early_count;
        ADDR_SOS_MISSING: access_rdata[15:0] = missing_count;
        ADDR_OPTIONS:     access_rdata[0]    = full_range;
        default:          access_rdata = '0;
      endcase
    end
  end

endmodule
