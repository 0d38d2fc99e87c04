`timescale 1ns/1ps
// Scan shift through the four chains of the routed eoc_colgroup
module colgroup_scan_tb;

  localparam int CHAINS = 4;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode, resets released
  eoc_colgroup dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .col_valid  ('0),
    .col_data   ('0),
    .col_ready  (),
    .pkt_valid  (),
    .pkt_data   (),
    .pkt_ready  (1'b0),
    .pkt_idle   (),
    .cfg_enable (1'b0),
    .cfg_group  (2'd0),
    .cfg_write  (1'b0),
    .cfg_byte   (2'd0),
    .cfg_data   (8'd0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_flush #(
    .CHAINS (CHAINS)
  ) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
