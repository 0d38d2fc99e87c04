`timescale 1ns/1ps
// Scan shift of random data through the sixteen chains of the routed eoc_top, for the power of the shift mode
module top_shift_power_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD_NS = 50.0;
  // More than the longest chain (1,553 flops), so that every flop holds random data when the window opens
  localparam int  FILL_CYCLES = 1600;
  localparam int  WINDOW_CYCLES = 1600;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              measure = 1'b0;
  int                unknown = 0;

  // The SRAM models check that both chip selects stay high while test_mode is 1
  initial begin
    sram_fault_pkg::bench_test_mode = 1'b1;
  end

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Shift mode throughout, resets released, the register port's side on clk
  eoc_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .reg_clk     (1'b0),
    .reg_rst_n   (1'b1),
    .col_valid   ('0),
    .col_data    ('0),
    .col_ready   (),
    .link_symbol (),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (),
    .reg_ack     (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // New data on every chain at each falling edge
  // Every flop starts unknown, so a chain that still shows an unknown output in the window is longer than
  // FILL_CYCLES and its flops were not all loaded.
  initial begin
    repeat (FILL_CYCLES) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
    end
    measure = 1'b1;
    repeat (WINDOW_CYCLES) begin
      @(negedge clk);
      if ($isunknown(scan_out)) begin
        unknown++;
      end
      scan_in = CHAINS'($urandom);
    end
    measure = 1'b0;

    if (unknown > 0 || sram_fault_pkg::select_violations > 0) begin
      $fatal(1, "SHIFT FAIL: scan_out unknown in %0d cycles of the window, %0d chip select violations", unknown,
             sram_fault_pkg::select_violations);
    end
    $display("SHIFT PASS: %0d cycles of random data on %0d chains, the last %0d in the window",
             FILL_CYCLES + WINDOW_CYCLES, CHAINS, WINDOW_CYCLES);
    $finish;
  end

endmodule
