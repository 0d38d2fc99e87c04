// Round-robin arbiter over the 32 columns of a group.
// Requests are the FIFOs' registered non-empty flags, so a column that was granted is only seen empty after its
// pop, one cycle after the grant. We therefore never decide in the cycle that follows a grant, which gives at most
// one grant every two cycles. Priority starts at the column after the last grant, and a new grant starts only
// while the registered pkt_ready is 1.
module colgroup_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] request,
  input  logic        permit,
  output logic        grant_valid,
  output logic [4:0]  grant_index
);

  logic [31:0] request_after_last;
  logic        found_after_last;
  logic        found_any;
  logic [4:0]  index_after_last;
  logic [4:0]  index_any;
  logic        decide;
  logic [4:0]  next_index;

  // Requests above the last grant
  always_comb begin
    for (int column = 0; column < 32; column++) begin
      request_after_last[column] = request[column] && (5'(column) > grant_index);
    end
  end

  // Lowest request, first above the last grant
  always_comb begin
    found_after_last = 1'b0;
    found_any = 1'b0;
    index_after_last = 5'd0;
    index_any = 5'd0;
    for (int column = 31; column >= 0; column--) begin
      if (request_after_last[column]) begin
        found_after_last = 1'b1;
        index_after_last = 5'(column);
      end
      if (request[column]) begin
        found_any = 1'b1;
        index_any = 5'(column);
      end
    end
  end

  assign next_index = found_after_last ? index_after_last : index_any;
  assign decide = found_any && permit && !grant_valid;

  // Grant register
  // The index resets to 31 so that column 0 has the first turn.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_index <= 5'd31;
    end else begin
      grant_valid <= decide;
      if (decide) begin
        grant_index <= next_index;
      end
    end
  end

endmodule
