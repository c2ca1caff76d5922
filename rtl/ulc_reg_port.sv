// ============================================================================
// ulc_reg_port.sv : register port handshake between reg_clk and clk
// ============================================================================

module ulc_reg_port (
  // Register clock side
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        handshake_rst_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core clock side
  input  logic        clk,
  input  logic        core_handshake_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        armed;
  logic        in_reset_q;
  logic        cross_request;
  logic        acknowledge_q;
  logic        cross_acknowledge_sync;
  logic        idle;
  logic        cross_request_sync;
  logic        cross_acknowledge;
  logic [31:0] access_rdata_q;

  // ==========================================================================
  // Register clock side
  // ==========================================================================

  assign idle = !cross_request && !acknowledge_q;

  // Port registers
  // Address and data follow the pins while idle and hold from the request on,
  // so they are stable for the core side.
  always_ff @(posedge reg_clk) begin
    request_q <= reg_req;
    if (idle) begin
      write_q <= reg_wr;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Arming
  // A request that is high at the first edge of a reset may have been cut by
  // it, so it is not served until reg_req has dropped. One raised later, even
  // while the synchronized reset is still low, is served once the reset ends.
  always_ff @(posedge reg_clk) begin
    in_reset_q <= !handshake_rst_n;
    if (!handshake_rst_n && !in_reset_q)
      armed <= !reg_req && !request_q;
    else if (!request_q)
      armed <= 1'b1;
  end

  // Four-phase sequence
  always_ff @(posedge reg_clk) begin
    if (!handshake_rst_n) begin
      cross_request <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (idle && request_q && armed && !cross_acknowledge_sync)
        cross_request <= 1'b1;
      if (cross_request && cross_acknowledge_sync) begin
        cross_request <= 1'b0;
        acknowledge_q <= 1'b1;
      end
      if (acknowledge_q && !request_q)
        acknowledge_q <= 1'b0;
    end
  end

  // Read data, held until the next read completes. A read completes with
  // reg_ack, so the load is qualified by the handshake's reset as reg_ack
  // is: a read cut by either reset leaves reg_rdata as it was.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n)
      reg_rdata <= '0;
    else if (handshake_rst_n && cross_request && cross_acknowledge_sync && !write_q)
      reg_rdata <= access_rdata_q;
  end

  assign reg_ack = acknowledge_q & handshake_rst_n;

  ulc_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (handshake_rst_n),
    .d     (cross_acknowledge),
    .q     (cross_acknowledge_sync)
  );

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  ulc_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_handshake_rst_n),
    .d     (cross_request),
    .q     (cross_request_sync)
  );

  assign access       = cross_request_sync & !cross_acknowledge & core_handshake_rst_n;
  assign access_write = write_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;

  always_ff @(posedge clk) begin
    if (!core_handshake_rst_n)
      cross_acknowledge <= 1'b0;
    else if (access)
      cross_acknowledge <= 1'b1;
    else if (!cross_request_sync)
      cross_acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (access)
      access_rdata_q <= access_rdata;
  end

endmodule
