// Gray to binary for the coarse and fine time of arrival
module colgroup_gray_decoder (
  input  logic [36:0] gray_packet,
  output logic [36:0] binary_packet
);

  logic [13:0] coarse_gray;
  logic [3:0]  fine_gray;
  logic [13:0] coarse_binary;
  logic [3:0]  fine_binary;

  assign coarse_gray = gray_packet[27:14];
  assign fine_gray = gray_packet[13:10];

  // Binary bit n is the XOR of the Gray bits from n up
  always_comb begin
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      coarse_binary[bit_index] = ^(coarse_gray >> bit_index);
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      fine_binary[bit_index] = ^(fine_gray >> bit_index);
    end
  end

  assign binary_packet = {gray_packet[36:28], coarse_binary, fine_binary, gray_packet[9:0]};

endmodule
