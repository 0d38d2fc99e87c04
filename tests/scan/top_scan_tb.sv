`timescale 1ns/1ps
// Scan shift through the sixteen chains of the routed eoc_top, partitions included
module top_scan_tb;

  localparam int CHAINS = 16;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode, resets released, the register port's side on clk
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

  scan_flush #(
    .CHAINS (CHAINS)
  ) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
