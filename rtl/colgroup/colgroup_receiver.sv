// Receive register and col_ready of one double column.
// The packet is taken at the accept edge into a clock-gated register next to the column pins, and a masked
// column's packet is taken and then dropped. col_ready is registered, so it is computed a cycle ahead: it stays
// high only while the FIFO count, the packet in the receive register and this cycle's accept leave room for one
// more packet after this cycle's pop.
module colgroup_receiver #(
  parameter int FIFO_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        col_valid,
  input  logic [36:0] col_data,
  output logic        col_ready,
  input  logic        enable,
  input  logic        mask,
  input  logic [1:0]  fifo_count,
  input  logic        pop,
  output logic        receive_valid,
  output logic [36:0] receive_data
);

  logic       accept;
  logic       keep;
  logic       gated_clk;
  logic [2:0] occupancy_next;
  logic       ready_next;

  assign accept = col_valid && col_ready;
  assign keep = accept && !mask;

  // Receive register
  eoc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    receive_data <= col_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= keep;
    end
  end

  // Room after this edge
  // A pop is only decoded for a column with a packet in its FIFO, so the sum never goes below 0.
  assign occupancy_next = 3'(fifo_count) + 3'(receive_valid) + 3'(keep) - 3'(pop);
  assign ready_next = enable && (occupancy_next < 3'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_ready <= 1'b0;
    end else begin
      col_ready <= ready_next;
    end
  end

endmodule
