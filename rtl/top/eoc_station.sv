// Route station between a partition and its buffer
module eoc_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [54:0] in_data,
  input  logic        in_idle,
  output logic        in_ready,
  output logic        out_valid,
  output logic [54:0] out_data,
  output logic        out_idle,
  input  logic        out_ready
);

  // Forward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_idle  <= 1'b1;
    end else begin
      out_valid <= in_valid;
      out_idle  <= in_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data;
    end
  end

  // Backward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= out_ready;
    end
  end

endmodule
