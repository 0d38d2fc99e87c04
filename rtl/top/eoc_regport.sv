// Register port: the four-phase handshake on reg_clk and its crossing into the core clock.
// An accepted request raises a level that the core synchronizes and turns into one acc_valid pulse, while the
// address and data stay frozen on the reg_clk side. The core answers with a done level and keeps the read data
// stable until the request falls, and the done level is synchronized back to raise reg_ack.
// A core reset also clears the acknowledge path, so an access that the reset wiped is not acknowledged.
module eoc_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  // port clock and resets
  // The acknowledge path is reset by either reset. Its synchronizer takes the AND of both raw resets, so a core
  // reset clears it asynchronously and releases it on the port clock.
  logic port_clk;
  logic port_rst_n;
  logic ack_rst_n;

  eoc_clock_mux u_clock_mux (
    .clk0    (reg_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (port_clk)
  );

  eoc_reset_sync u_port_reset (
    .clk       (port_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  eoc_reset_sync u_ack_reset (
    .clk       (port_clk),
    .rst_n     (reg_rst_n && rst_n),
    .test_mode (test_mode),
    .rst_n_out (ack_rst_n)
  );

  // request input
  logic req_in;
  logic req_level;
  logic ack_seen;
  logic done_seen;
  logic start;

  assign start = req_in && !req_level && !reg_ack && !done_seen && !ack_seen;

  // The sampled request is cleared by a core reset too. Otherwise a request that the master dropped just after an
  // acknowledge, which the core reset then took away, would still look raised at the next port clock edge and the
  // wiped access would be started again.
  always_ff @(posedge port_clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  // held request
  // These flops have no reset on purpose. The core may still sample them for two clk cycles after a port reset
  // drops req_level, and a reset would change them under that sample.
  logic        we_hold;
  logic [7:0]  addr_hold;
  logic [31:0] wdata_hold;

  always_ff @(posedge port_clk) begin
    if (start) begin
      we_hold    <= reg_we;
      addr_hold  <= reg_addr;
      wdata_hold <= reg_wdata;
    end
  end

  // request level
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (done_seen) begin
      req_level <= 1'b0;
    end
  end

  // withdrawn request
  // A master that drops reg_req before its acknowledge still gets its access completed inside, but the
  // acknowledge is suppressed. Dropping req_level early instead would let a late done from the core acknowledge
  // the next request.
  logic abandoned;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      abandoned <= 1'b0;
    end else if (!req_level) begin
      abandoned <= 1'b0;
    end else if (!req_in) begin
      abandoned <= 1'b1;
    end
  end

  // acknowledge seen by the master
  // Set once reg_ack has been high at a port clock edge and cleared when reg_req is seen low. If a core reset
  // takes reg_ack away before any edge saw it, the request is still open and is started again.
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      ack_seen <= 1'b0;
    end else if (reg_ack) begin
      ack_seen <= 1'b1;
    end else if (!req_in) begin
      ack_seen <= 1'b0;
    end
  end

  // core side
  logic req_sync;
  logic req_taken;
  logic accept;
  logic done_level;
  logic [31:0] rdata_hold;

  eoc_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  assign accept = req_sync && !req_taken;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_taken <= 1'b0;
      acc_valid <= 1'b0;
      acc_we    <= 1'b0;
      acc_addr  <= 8'd0;
      acc_wdata <= 32'd0;
    end else begin
      req_taken <= req_sync;
      acc_valid <= accept;
      if (accept) begin
        acc_we    <= we_hold;
        acc_addr  <= addr_hold;
        acc_wdata <= wdata_hold;
      end
    end
  end

  // Done is only set while the request is still up, so an access cut short by a port reset leaves no stale done.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_level <= 1'b0;
      rdata_hold <= 32'd0;
    end else begin
      done_level <= req_sync && (done_level || acc_done);
      if (acc_done) begin
        rdata_hold <= acc_rdata;
      end
    end
  end

  // acknowledge
  eoc_sync u_done_sync (
    .clk   (port_clk),
    .rst_n (ack_rst_n),
    .d     (done_level),
    .q     (done_seen)
  );

  always_ff @(posedge port_clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (done_seen && req_level && !abandoned) begin
      reg_ack   <= 1'b1;
      reg_rdata <= rdata_hold;
    end else if (reg_ack && !req_in) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

endmodule
