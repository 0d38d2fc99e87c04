`timescale 1ns/1ps
// Four-state reset check of the routed eoc_colgroup
module colgroup_reset_tb;

  localparam real PERIOD_NS    = 12.5;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 400;

  // Every input stays unknown until the reset is asserted
  logic          clk;
  logic          rst_n;
  logic [31:0]   col_valid;
  logic [1183:0] col_data;
  logic [31:0]   col_ready;
  logic          pkt_valid;
  logic [54:0]   pkt_data;
  logic          pkt_ready;
  logic          pkt_idle;
  logic          cfg_enable;
  logic [1:0]    cfg_group;
  logic          cfg_write;
  logic [1:0]    cfg_byte;
  logic [7:0]    cfg_data;
  logic          scan_en;
  logic          test_mode;
  logic [3:0]    scan_in;
  logic [3:0]    scan_out;

  int            unknown_cycles;

  eoc_colgroup dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .col_valid  (col_valid),
    .col_data   (col_data),
    .col_ready  (col_ready),
    .pkt_valid  (pkt_valid),
    .pkt_data   (pkt_data),
    .pkt_ready  (pkt_ready),
    .pkt_idle   (pkt_idle),
    .cfg_enable (cfg_enable),
    .cfg_group  (cfg_group),
    .cfg_write  (cfg_write),
    .cfg_byte   (cfg_byte),
    .cfg_data   (cfg_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    unknown_cycles = 0;
    #20;

    // Reset asserted with quiet inputs
    rst_n      = 1'b0;
    clk        = 1'b0;
    col_valid  = '0;
    col_data   = '0;
    pkt_ready  = 1'b1;
    cfg_enable = 1'b0;
    cfg_group  = 2'd1;
    cfg_write  = 1'b0;
    cfg_byte   = 2'd0;
    cfg_data   = 8'd0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;

    // Minimum length, released at a falling edge
    repeat (RESET_CYCLES) begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
    rst_n = 1'b1;

    // Control outputs after release
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
      if ($isunknown({col_ready, pkt_valid, pkt_idle})) begin
        if (unknown_cycles < 5) begin
          $display("cycle %0d after release: col_ready %h, pkt_valid %b, pkt_idle %b", cycle, col_ready, pkt_valid,
                   pkt_idle);
        end
        unknown_cycles++;
      end
    end

    if (unknown_cycles > 0) begin
      $fatal(1, "RESET FAIL: a control output was unknown in %0d of %0d cycles after reset", unknown_cycles,
             CHECK_CYCLES);
    end
    $display("RESET PASS: col_ready, pkt_valid and pkt_idle known for %0d cycles after a %0d-cycle reset",
             CHECK_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
