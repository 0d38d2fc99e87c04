// The readout periphery with its four column-group partitions, their SRAM buffers, the ECC lanes and eight links.
// Each partition's codewords pass two route stations into its buffer, are read back into an ECC lane and go
// to whichever link is free, 14 edges after the column accept when nothing is in the way. The BIST, the
// register file and the register port sit beside the datapath in the central block.
module eoc_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic [127:0]  col_valid,
  input  logic [4735:0] col_data,
  output logic [127:0]  col_ready,
  output logic [79:0]   link_symbol,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  output logic          reg_ack,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic             core_rst_n;

  logic [3:0]       partition_valid;
  logic [3:0][54:0] partition_data;
  logic [3:0]       partition_ready;
  logic [3:0]       partition_idle;
  logic [3:0][3:0]  partition_scan_out;
  logic [3:0]       route_valid;
  logic [3:0][54:0] route_data;
  logic [3:0]       route_ready;
  logic [3:0]       route_idle;
  logic [3:0]       store_valid;
  logic [3:0][54:0] store_data;
  logic [3:0]       store_ready;
  logic [3:0]       store_idle;

  logic [3:0]       write_csb;
  logic [3:0][8:0]  write_address;
  logic [3:0][31:0] write_data;
  logic [3:0]       read_csb;
  logic [3:0][8:0]  read_address;
  logic [3:0]       buffer_inject_done;
  logic [3:0]       buffer_empty;
  logic [3:0][31:0] capture_word0;
  logic [3:0][31:0] capture_word1;
  logic [3:0]       capture_valid;

  logic [3:0]       lane_valid;
  logic [3:0][47:0] lane_packet;
  logic [3:0]       lane_take;
  logic [3:0]       lane_empty;
  logic [7:0]       link_load;
  logic [7:0][47:0] link_packet;
  logic [7:0]       link_free;
  logic [7:0]       next_free;
  logic [7:0]       link_empty;

  logic             acc_valid;
  logic             acc_we;
  logic [7:0]       acc_addr;
  logic [31:0]      acc_wdata;
  logic             acc_done;
  logic [31:0]      acc_rdata;
  logic             cfg_enable;
  logic [3:0]       cfg_write;
  logic [1:0]       cfg_byte;
  logic [7:0]       cfg_data;
  logic [7:0]       link_enable;
  logic             datapath_idle;
  logic [3:0]       ecc_corrected;
  logic [3:0]       ecc_uncorrectable;
  logic             inject_arm;
  logic [1:0]       inject_group;
  logic             inject_double;
  logic [5:0]       inject_bit_a;
  logic [5:0]       inject_bit_b;
  logic             bist_start;
  logic             bist_busy;
  logic             bist_done;
  logic [3:0]       bist_fail;
  logic             bist_select;
  logic             bist_csb0;
  logic [8:0]       bist_addr0;
  logic [31:0]      bist_din0;
  logic             bist_csb1;
  logic [8:0]       bist_addr1;
  logic             bist_clear;

  // Core reset
  eoc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Group 0
  eoc_colgroup u_colgroup_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .col_valid  (col_valid[31:0]),
    .col_data   (col_data[1183:0]),
    .col_ready  (col_ready[31:0]),
    .pkt_valid  (partition_valid[0]),
    .pkt_data   (partition_data[0]),
    .pkt_ready  (partition_ready[0]),
    .pkt_idle   (partition_idle[0]),
    .cfg_enable (cfg_enable),
    .cfg_group  (2'd0),
    .cfg_write  (cfg_write[0]),
    .cfg_byte   (cfg_byte),
    .cfg_data   (cfg_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (partition_scan_out[0])
  );

  eoc_station u_station_0_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (partition_valid[0]),
    .in_data   (partition_data[0]),
    .in_idle   (partition_idle[0]),
    .in_ready  (partition_ready[0]),
    .out_valid (route_valid[0]),
    .out_data  (route_data[0]),
    .out_idle  (route_idle[0]),
    .out_ready (route_ready[0])
  );

  eoc_station u_station_0_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (route_valid[0]),
    .in_data   (route_data[0]),
    .in_idle   (route_idle[0]),
    .in_ready  (route_ready[0]),
    .out_valid (store_valid[0]),
    .out_data  (store_data[0]),
    .out_idle  (store_idle[0]),
    .out_ready (store_ready[0])
  );

  eoc_buffer u_buffer_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear         (bist_clear),
    .in_valid      (store_valid[0]),
    .in_data       (store_data[0]),
    .in_ready      (store_ready[0]),
    .write_csb     (write_csb[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_csb      (read_csb[0]),
    .read_address  (read_address[0]),
    .dispatch      (lane_take[0]),
    .inject_arm    (inject_arm && inject_group == 2'd0),
    .inject_double (inject_double),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .inject_done   (buffer_inject_done[0]),
    .empty         (buffer_empty[0])
  );

  eoc_sram u_sram_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .select        (bist_select),
    .bist_csb0     (bist_csb0),
    .bist_addr0    (bist_addr0),
    .bist_din0     (bist_din0),
    .bist_csb1     (bist_csb1),
    .bist_addr1    (bist_addr1),
    .write_csb     (write_csb[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_csb      (read_csb[0]),
    .read_address  (read_address[0]),
    .capture_word0 (capture_word0[0]),
    .capture_word1 (capture_word1[0]),
    .capture_valid (capture_valid[0])
  );

  // Group 1
  eoc_colgroup u_colgroup_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .col_valid  (col_valid[63:32]),
    .col_data   (col_data[2367:1184]),
    .col_ready  (col_ready[63:32]),
    .pkt_valid  (partition_valid[1]),
    .pkt_data   (partition_data[1]),
    .pkt_ready  (partition_ready[1]),
    .pkt_idle   (partition_idle[1]),
    .cfg_enable (cfg_enable),
    .cfg_group  (2'd1),
    .cfg_write  (cfg_write[1]),
    .cfg_byte   (cfg_byte),
    .cfg_data   (cfg_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (partition_scan_out[1])
  );

  eoc_station u_station_1_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (partition_valid[1]),
    .in_data   (partition_data[1]),
    .in_idle   (partition_idle[1]),
    .in_ready  (partition_ready[1]),
    .out_valid (route_valid[1]),
    .out_data  (route_data[1]),
    .out_idle  (route_idle[1]),
    .out_ready (route_ready[1])
  );

  eoc_station u_station_1_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (route_valid[1]),
    .in_data   (route_data[1]),
    .in_idle   (route_idle[1]),
    .in_ready  (route_ready[1]),
    .out_valid (store_valid[1]),
    .out_data  (store_data[1]),
    .out_idle  (store_idle[1]),
    .out_ready (store_ready[1])
  );

  eoc_buffer u_buffer_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear         (bist_clear),
    .in_valid      (store_valid[1]),
    .in_data       (store_data[1]),
    .in_ready      (store_ready[1]),
    .write_csb     (write_csb[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_csb      (read_csb[1]),
    .read_address  (read_address[1]),
    .dispatch      (lane_take[1]),
    .inject_arm    (inject_arm && inject_group == 2'd1),
    .inject_double (inject_double),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .inject_done   (buffer_inject_done[1]),
    .empty         (buffer_empty[1])
  );

  eoc_sram u_sram_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .select        (bist_select),
    .bist_csb0     (bist_csb0),
    .bist_addr0    (bist_addr0),
    .bist_din0     (bist_din0),
    .bist_csb1     (bist_csb1),
    .bist_addr1    (bist_addr1),
    .write_csb     (write_csb[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_csb      (read_csb[1]),
    .read_address  (read_address[1]),
    .capture_word0 (capture_word0[1]),
    .capture_word1 (capture_word1[1]),
    .capture_valid (capture_valid[1])
  );

  // Group 2
  eoc_colgroup u_colgroup_2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .col_valid  (col_valid[95:64]),
    .col_data   (col_data[3551:2368]),
    .col_ready  (col_ready[95:64]),
    .pkt_valid  (partition_valid[2]),
    .pkt_data   (partition_data[2]),
    .pkt_ready  (partition_ready[2]),
    .pkt_idle   (partition_idle[2]),
    .cfg_enable (cfg_enable),
    .cfg_group  (2'd2),
    .cfg_write  (cfg_write[2]),
    .cfg_byte   (cfg_byte),
    .cfg_data   (cfg_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (partition_scan_out[2])
  );

  eoc_station u_station_2_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (partition_valid[2]),
    .in_data   (partition_data[2]),
    .in_idle   (partition_idle[2]),
    .in_ready  (partition_ready[2]),
    .out_valid (route_valid[2]),
    .out_data  (route_data[2]),
    .out_idle  (route_idle[2]),
    .out_ready (route_ready[2])
  );

  eoc_station u_station_2_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (route_valid[2]),
    .in_data   (route_data[2]),
    .in_idle   (route_idle[2]),
    .in_ready  (route_ready[2]),
    .out_valid (store_valid[2]),
    .out_data  (store_data[2]),
    .out_idle  (store_idle[2]),
    .out_ready (store_ready[2])
  );

  eoc_buffer u_buffer_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear         (bist_clear),
    .in_valid      (store_valid[2]),
    .in_data       (store_data[2]),
    .in_ready      (store_ready[2]),
    .write_csb     (write_csb[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_csb      (read_csb[2]),
    .read_address  (read_address[2]),
    .dispatch      (lane_take[2]),
    .inject_arm    (inject_arm && inject_group == 2'd2),
    .inject_double (inject_double),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .inject_done   (buffer_inject_done[2]),
    .empty         (buffer_empty[2])
  );

  eoc_sram u_sram_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .select        (bist_select),
    .bist_csb0     (bist_csb0),
    .bist_addr0    (bist_addr0),
    .bist_din0     (bist_din0),
    .bist_csb1     (bist_csb1),
    .bist_addr1    (bist_addr1),
    .write_csb     (write_csb[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_csb      (read_csb[2]),
    .read_address  (read_address[2]),
    .capture_word0 (capture_word0[2]),
    .capture_word1 (capture_word1[2]),
    .capture_valid (capture_valid[2])
  );

  // Group 3
  eoc_colgroup u_colgroup_3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .col_valid  (col_valid[127:96]),
    .col_data   (col_data[4735:3552]),
    .col_ready  (col_ready[127:96]),
    .pkt_valid  (partition_valid[3]),
    .pkt_data   (partition_data[3]),
    .pkt_ready  (partition_ready[3]),
    .pkt_idle   (partition_idle[3]),
    .cfg_enable (cfg_enable),
    .cfg_group  (2'd3),
    .cfg_write  (cfg_write[3]),
    .cfg_byte   (cfg_byte),
    .cfg_data   (cfg_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (partition_scan_out[3])
  );

  eoc_station u_station_3_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (partition_valid[3]),
    .in_data   (partition_data[3]),
    .in_idle   (partition_idle[3]),
    .in_ready  (partition_ready[3]),
    .out_valid (route_valid[3]),
    .out_data  (route_data[3]),
    .out_idle  (route_idle[3]),
    .out_ready (route_ready[3])
  );

  eoc_station u_station_3_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (route_valid[3]),
    .in_data   (route_data[3]),
    .in_idle   (route_idle[3]),
    .in_ready  (route_ready[3]),
    .out_valid (store_valid[3]),
    .out_data  (store_data[3]),
    .out_idle  (store_idle[3]),
    .out_ready (store_ready[3])
  );

  eoc_buffer u_buffer_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear         (bist_clear),
    .in_valid      (store_valid[3]),
    .in_data       (store_data[3]),
    .in_ready      (store_ready[3]),
    .write_csb     (write_csb[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_csb      (read_csb[3]),
    .read_address  (read_address[3]),
    .dispatch      (lane_take[3]),
    .inject_arm    (inject_arm && inject_group == 2'd3),
    .inject_double (inject_double),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .inject_done   (buffer_inject_done[3]),
    .empty         (buffer_empty[3])
  );

  eoc_sram u_sram_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .select        (bist_select),
    .bist_csb0     (bist_csb0),
    .bist_addr0    (bist_addr0),
    .bist_din0     (bist_din0),
    .bist_csb1     (bist_csb1),
    .bist_addr1    (bist_addr1),
    .write_csb     (write_csb[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_csb      (read_csb[3]),
    .read_address  (read_address[3]),
    .capture_word0 (capture_word0[3]),
    .capture_word1 (capture_word1[3]),
    .capture_valid (capture_valid[3])
  );

  // ECC lanes
  eoc_ecc_checker u_ecc_checker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .capture_valid     (capture_valid),
    .capture_word0     (capture_word0),
    .capture_word1     (capture_word1),
    .lane_valid        (lane_valid),
    .lane_packet       (lane_packet),
    .lane_take         (lane_take),
    .lane_empty        (lane_empty),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // Links
  eoc_link_arbiter u_link_arbiter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_valid  (lane_valid),
    .lane_packet (lane_packet),
    .lane_take   (lane_take),
    .link_enable (link_enable),
    .link_free   (link_free),
    .next_free   (next_free),
    .link_load   (link_load),
    .link_packet (link_packet)
  );

  eoc_link_encoder u_link_encoder_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (link_load[0]),
    .packet    (link_packet[0]),
    .link_free (link_free[0]),
    .next_free (next_free[0]),
    .empty     (link_empty[0]),
    .symbol    (link_symbol[9:0])
  );

  eoc_link_encoder u_link_encoder_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (link_load[1]),
    .packet    (link_packet[1]),
    .link_free (link_free[1]),
    .next_free (next_free[1]),
    .empty     (link_empty[1]),
    .symbol    (link_symbol[19:10])
  );

  eoc_link_encoder u_link_encoder_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (link_load[2]),
    .packet    (link_packet[2]),
    .link_free (link_free[2]),
    .next_free (next_free[2]),
    .empty     (link_empty[2]),
    .symbol    (link_symbol[29:20])
  );

  eoc_link_encoder u_link_encoder_3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (link_load[3]),
    .packet    (link_packet[3]),
    .link_free (link_free[3]),
    .next_free (next_free[3]),
    .empty     (link_empty[3]),
    .symbol    (link_symbol[39:30])
  );

  eoc_link_encoder u_link_encoder_4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (link_load[4]),
    .packet    (link_packet[4]),
    .link_free (link_free[4]),
    .next_free (next_free[4]),
    .empty     (link_empty[4]),
    .symbol    (link_symbol[49:40])
  );

  eoc_link_encoder u_link_encoder_5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (link_load[5]),
    .packet    (link_packet[5]),
    .link_free (link_free[5]),
    .next_free (next_free[5]),
    .empty     (link_empty[5]),
    .symbol    (link_symbol[59:50])
  );

  eoc_link_encoder u_link_encoder_6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (link_load[6]),
    .packet    (link_packet[6]),
    .link_free (link_free[6]),
    .next_free (next_free[6]),
    .empty     (link_empty[6]),
    .symbol    (link_symbol[69:60])
  );

  eoc_link_encoder u_link_encoder_7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (link_load[7]),
    .packet    (link_packet[7]),
    .link_free (link_free[7]),
    .next_free (next_free[7]),
    .empty     (link_empty[7]),
    .symbol    (link_symbol[79:70])
  );

  // Idle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_idle <= 1'b1;
    end else begin
      datapath_idle <= (&store_idle) && !(|route_valid) && !(|store_valid) && (&buffer_empty) && (&lane_empty) && (&link_empty);
    end
  end

  // BIST
  eoc_bist u_bist (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .start   (bist_start),
    .busy    (bist_busy),
    .done    (bist_done),
    .fail    (bist_fail),
    .select  (bist_select),
    .csb0    (bist_csb0),
    .addr0   (bist_addr0),
    .din0    (bist_din0),
    .csb1    (bist_csb1),
    .addr1   (bist_addr1),
    .capture ({capture_word1[3], capture_word1[2], capture_word1[1], capture_word1[0]}),
    .clear   (bist_clear)
  );

  // Registers
  eoc_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .acc_valid         (acc_valid),
    .acc_we            (acc_we),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_write         (cfg_write),
    .cfg_byte          (cfg_byte),
    .cfg_data          (cfg_data),
    .link_enable       (link_enable),
    .datapath_idle     (datapath_idle),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .inject_arm        (inject_arm),
    .inject_group      (inject_group),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_done       (|buffer_inject_done),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // Register port
  eoc_regport u_regport (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .acc_valid  (acc_valid),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
