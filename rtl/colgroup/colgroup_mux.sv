// Distributed AND-OR mux from the granted FIFO head to the packer.
// Each of the eight segment registers takes the heads of its four columns through an AND-OR on their decoded
// selects, so at most one segment holds a packet and the rest hold 0. The packer then ORs the eight segments, which
// keeps back-to-back packets of distant columns apart.
module colgroup_mux (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [31:0]   select,
  input  logic [1183:0] head_data,
  input  logic          grant_valid,
  input  logic [4:0]    grant_index,
  output logic          packet_valid,
  output logic [4:0]    packet_column,
  output logic [36:0]   packet_data
);

  logic [7:0][36:0] segment_next;
  logic [7:0][36:0] segment;

  // AND-OR per segment
  always_comb begin
    for (int seg = 0; seg < 8; seg++) begin
      segment_next[seg] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        segment_next[seg] = segment_next[seg] | ({37{select[4 * seg + lane]}} & head_data[37 * (4 * seg + lane) +: 37]);
      end
    end
  end

  // Segment registers
  // These load every cycle without reset, so a segment that is not selected returns to 0 on the next edge,
  // including the first edges of a reset.
  always_ff @(posedge clk) begin
    segment <= segment_next;
  end

  // Valid and column of the segment stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_column <= 5'd0;
    end else begin
      packet_valid <= grant_valid;
      packet_column <= grant_index;
    end
  end

  // OR of the segments
  always_comb begin
    packet_data = '0;
    for (int seg = 0; seg < 8; seg++) begin
      packet_data = packet_data | segment[seg];
    end
  end

endmodule
