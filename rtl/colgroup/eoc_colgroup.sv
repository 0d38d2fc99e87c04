// Column-group partition: 32 double columns into one stream of SEC-DED codewords.
// Each column has a receive register, a Gray decoder and a FIFO under its own pins. A round-robin arbiter along
// the bottom grants one column every two cycles, the segment registers take its FIFO head, and the packer adds the
// column address and check bits. Without contention a packet accepted at edge 0 is in the output register at edge 4.
module eoc_colgroup #(
  parameter int FIFO_DEPTH = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [31:0]   col_valid,
  input  logic [1183:0] col_data,
  output logic [31:0]   col_ready,
  output logic          pkt_valid,
  output logic [54:0]   pkt_data,
  input  logic          pkt_ready,
  output logic          pkt_idle,
  input  logic          cfg_enable,
  input  logic [1:0]    cfg_group,
  input  logic          cfg_write,
  input  logic [1:0]    cfg_byte,
  input  logic [7:0]    cfg_data,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  logic          rst_sync_n;
  logic          enable_early;
  logic          enable;
  logic [1:0]    group;
  logic [31:0]   mask;
  logic [31:0]   receive_valid;
  logic [31:0]   non_empty;
  logic [31:0]   selected;
  logic [1183:0] head_data;
  logic          permit;
  logic          grant_valid;
  logic [4:0]    grant_index;
  logic          packet_valid;
  logic [4:0]    packet_column;
  logic [36:0]   packet_data;
  logic          idle_next;
  logic          unused_scan_in;

  // Reset
  eoc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  // Configuration
  colgroup_config u_config (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .cfg_enable   (cfg_enable),
    .cfg_group    (cfg_group),
    .cfg_write    (cfg_write),
    .cfg_byte     (cfg_byte),
    .cfg_data     (cfg_data),
    .enable_early (enable_early),
    .enable       (enable),
    .group        (group),
    .mask         (mask)
  );

  // Columns
  for (genvar column = 0; column < 32; column++) begin : u_column
    logic [36:0] receive_data;
    logic [36:0] decoded_data;
    logic [1:0]  fifo_count;

    colgroup_receiver #(
      .FIFO_DEPTH (FIFO_DEPTH)
    ) u_receiver (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .scan_en       (scan_en),
      .col_valid     (col_valid[column]),
      .col_data      (col_data[37 * column +: 37]),
      .col_ready     (col_ready[column]),
      .enable        (enable_early),
      .mask          (mask[column]),
      .fifo_count    (fifo_count),
      .pop           (selected[column]),
      .receive_valid (receive_valid[column]),
      .receive_data  (receive_data)
    );

    colgroup_gray_decoder u_decoder (
      .gray_packet   (receive_data),
      .binary_packet (decoded_data)
    );

    colgroup_fifo #(
      .FIFO_DEPTH (FIFO_DEPTH),
      .COLUMN     (column)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_sync_n),
      .scan_en     (scan_en),
      .write       (receive_valid[column]),
      .write_data  (decoded_data),
      .grant_valid (grant_valid),
      .grant_index (grant_index),
      .selected    (selected[column]),
      .head_data   (head_data[37 * column +: 37]),
      .count       (fifo_count),
      .non_empty   (non_empty[column])
    );
  end

  // Arbiter
  colgroup_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .request     (non_empty),
    .permit      (permit),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  // Segments
  colgroup_mux u_mux (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .select        (selected),
    .head_data     (head_data),
    .grant_valid   (grant_valid),
    .grant_index   (grant_index),
    .packet_valid  (packet_valid),
    .packet_column (packet_column),
    .packet_data   (packet_data)
  );

  // Packer and output register
  colgroup_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .group         (group),
    .packet_valid  (packet_valid),
    .packet_column (packet_column),
    .packet_data   (packet_data),
    .pkt_ready     (pkt_ready),
    .permit        (permit),
    .pkt_valid     (pkt_valid),
    .pkt_data      (pkt_data)
  );

  // Idle flag
  assign idle_next = !enable && !(|receive_valid) && !(|non_empty) && !grant_valid && !packet_valid && !pkt_valid;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pkt_idle <= 1'b1;
    end else begin
      pkt_idle <= idle_next;
    end
  end

  // Scan ports
  // Chains are stitched after synthesis, which connects scan_in and drives scan_out.
  assign unused_scan_in = |scan_in;
  assign scan_out = 4'd0;

endmodule
