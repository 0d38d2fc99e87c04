// Column address, Hsiao (55,48) check bits and the partition output register.
// The OR of the segments, the address and the check code form the longest path of the partition, so nothing else
// is put in front of the output register. pkt_ready is captured here and only gates the arbiter.
module colgroup_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  group,
  input  logic        packet_valid,
  input  logic [4:0]  packet_column,
  input  logic [36:0] packet_data,
  input  logic        pkt_ready,
  output logic        permit,
  output logic        pkt_valid,
  output logic [54:0] pkt_data
);

  // Check matrix columns: every 3-of-7 value in ascending order for bits 0 to 34, then the first thirteen
  // 5-of-7 values for bits 35 to 47.
  localparam logic [6:0] H_COLUMN [48] = '{
    7'h07, 7'h0B, 7'h0D, 7'h0E, 7'h13, 7'h15, 7'h16, 7'h19, 7'h1A, 7'h1C, 7'h23, 7'h25,
    7'h26, 7'h29, 7'h2A, 7'h2C, 7'h31, 7'h32, 7'h34, 7'h38, 7'h43, 7'h45, 7'h46, 7'h49,
    7'h4A, 7'h4C, 7'h51, 7'h52, 7'h54, 7'h58, 7'h61, 7'h62, 7'h64, 7'h68, 7'h70, 7'h1F,
    7'h2F, 7'h37, 7'h3B, 7'h3D, 7'h3E, 7'h4F, 7'h57, 7'h5B, 7'h5D, 7'h5E, 7'h67, 7'h6B
  };

  logic [47:0] packet;
  logic [6:0]  check;
  logic        gated_clk;

  // Packet fields
  assign packet = {2'b01, 2'b00, group, packet_column, packet_data};

  // Check bits
  always_comb begin
    check = 7'd0;
    for (int data_bit = 0; data_bit < 48; data_bit++) begin
      for (int check_bit = 0; check_bit < 7; check_bit++) begin
        if (H_COLUMN[data_bit][check_bit]) begin
          check[check_bit] = check[check_bit] ^ packet[data_bit];
        end
      end
    end
  end

  // Output register
  eoc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (packet_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    pkt_data <= {check, packet};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      permit <= 1'b0;
    end else begin
      pkt_valid <= packet_valid;
      permit <= pkt_ready;
    end
  end

endmodule
