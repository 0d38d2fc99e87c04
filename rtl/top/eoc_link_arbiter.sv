// Dispatch from the four ECC lanes into the eight links, up to two packets per cycle.
// Lanes are served round-robin, starting after the last lane served. Links that can start a packet in the
// next cycle are used first, and a busy link's next-packet register only when no such link is left, so a
// packet that meets no contention never waits behind another. Links without their enable bit get nothing.
module eoc_link_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][47:0] lane_packet,
  output logic [3:0]       lane_take,
  input  logic [7:0]       link_enable,
  input  logic [7:0]       link_free,
  input  logic [7:0]       next_free,
  output logic [7:0]       link_load,
  output logic [7:0][47:0] link_packet
);

  logic [1:0]  priority_lane;
  logic [7:0]  rotated_valid;
  logic        first_found;
  logic        second_found;
  logic [1:0]  first_lane;
  logic [1:0]  second_lane;
  logic [15:0] targets;
  logic        first_target_found;
  logic        second_target_found;
  logic        first_dispatch;
  logic        second_dispatch;
  logic [2:0]  first_link;
  logic [2:0]  second_link;

  // Lane choice
  assign rotated_valid = {lane_valid, lane_valid} >> priority_lane;

  always_comb begin
    first_found  = 1'b0;
    second_found = 1'b0;
    first_lane   = '0;
    second_lane  = '0;
    for (int offset = 0; offset < 4; offset++) begin
      if (rotated_valid[offset]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_lane  = priority_lane + 2'(offset);
        end else if (!second_found) begin
          second_found = 1'b1;
          second_lane  = priority_lane + 2'(offset);
        end
      end
    end
  end

  // Link choice
  // Idle links fill the low half of the target list and the next-packet registers of busy links the high
  // half, so the first two targets found are idle links whenever there are any.
  assign targets = {next_free & ~link_free & link_enable, link_free & link_enable};

  always_comb begin
    first_target_found  = 1'b0;
    second_target_found = 1'b0;
    first_link          = '0;
    second_link         = '0;
    for (int index = 0; index < 16; index++) begin
      if (targets[index]) begin
        if (!first_target_found) begin
          first_target_found = 1'b1;
          first_link         = 3'(index);
        end else if (!second_target_found) begin
          second_target_found = 1'b1;
          second_link         = 3'(index);
        end
      end
    end
  end

  assign first_dispatch  = first_found && first_target_found;
  assign second_dispatch = second_found && second_target_found;

  // Dispatch
  always_comb begin
    lane_take = '0;
    link_load = '0;
    if (first_dispatch) begin
      lane_take[first_lane] = 1'b1;
      link_load[first_link] = 1'b1;
    end
    if (second_dispatch) begin
      lane_take[second_lane] = 1'b1;
      link_load[second_link] = 1'b1;
    end
  end

  for (genvar link = 0; link < 8; link++) begin : u_link
    assign link_packet[link] = (second_dispatch && second_link == 3'(link)) ? lane_packet[second_lane] : lane_packet[first_lane];
  end

  // Round-robin pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_lane <= '0;
    end else if (second_dispatch) begin
      priority_lane <= second_lane + 2'd1;
    end else if (first_dispatch) begin
      priority_lane <= first_lane + 2'd1;
    end
  end

endmodule
