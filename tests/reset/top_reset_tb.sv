`timescale 1ns/1ps
// Four-state reset check of the routed eoc_top, with both resets at their minimum length
module top_reset_tb;

  localparam real CLK_PERIOD_NS    = 12.5;
  localparam real REG_PERIOD_NS    = 100.0;
  localparam int  RESET_CYCLES     = 4;
  localparam int  REG_RESET_CYCLES = 3;
  localparam int  CHECK_CYCLES     = 400;
  localparam int  REG_CHECK_CYCLES = 50;

  // Every input stays unknown until the resets are asserted
  logic          clk;
  logic          rst_n;
  logic          reg_clk;
  logic          reg_rst_n;
  logic [127:0]  col_valid;
  logic [4735:0] col_data;
  logic [127:0]  col_ready;
  logic [79:0]   link_symbol;
  logic          reg_req;
  logic          reg_we;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;
  logic          reg_ack;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic          started;
  logic          core_released;
  logic          port_released;
  logic          core_checked;
  logic          port_checked;
  int            core_unknown;
  int            port_unknown;

  eoc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .col_valid   (col_valid),
    .col_data    (col_data),
    .col_ready   (col_ready),
    .link_symbol (link_symbol),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Resets asserted together with quiet inputs
  initial begin
    started       = 1'b0;
    core_released = 1'b0;
    port_released = 1'b0;
    core_checked  = 1'b0;
    port_checked  = 1'b0;
    core_unknown  = 0;
    port_unknown  = 0;
    #20;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    clk       = 1'b0;
    reg_clk   = 1'b0;
    col_valid = '0;
    col_data  = '0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 8'd0;
    reg_wdata = 32'd0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    started   = 1'b1;
  end

  // Clocks
  // reg_clk runs 3.1 ns behind clk's phase, so that no edges of the two clocks ever coincide.
  initial begin
    wait (started);
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    wait (started);
    #3.1;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk;
  end

  // Minimum lengths, each released at a falling edge of its own clock
  initial begin
    wait (started);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    wait (started);
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_released = 1'b1;
  end

  // Core side outputs
  initial begin
    wait (core_released);
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({col_ready, link_symbol})) begin
        if (core_unknown < 5) begin
          $display("clk cycle %0d after release: col_ready %h, link_symbol %h", cycle, col_ready, link_symbol);
        end
        core_unknown++;
      end
    end
    core_checked = 1'b1;
  end

  // Register port outputs
  initial begin
    wait (port_released);
    for (int cycle = 1; cycle <= REG_CHECK_CYCLES; cycle++) begin
      @(negedge reg_clk);
      if ($isunknown({reg_ack, reg_rdata})) begin
        if (port_unknown < 5) begin
          $display("reg_clk cycle %0d after release: reg_ack %b, reg_rdata %h", cycle, reg_ack, reg_rdata);
        end
        port_unknown++;
      end
    end
    port_checked = 1'b1;
  end

  // Verdict
  initial begin
    wait (core_checked && port_checked);
    if (core_unknown > 0 || port_unknown > 0) begin
      $fatal(1, "RESET FAIL: col_ready or link_symbol unknown in %0d clk cycles, reg_ack or reg_rdata in %0d reg_clk cycles",
             core_unknown, port_unknown);
    end
    $display("RESET PASS: col_ready and link_symbol known for %0d clk cycles, reg_ack and reg_rdata for %0d reg_clk cycles",
             CHECK_CYCLES, REG_CHECK_CYCLES);
    $finish;
  end

endmodule
