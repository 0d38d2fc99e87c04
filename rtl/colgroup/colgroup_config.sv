// Configuration input registers, column mask and applied enable
module colgroup_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_group,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_byte,
  input  logic [7:0]  cfg_data,
  output logic        enable_early,
  output logic        enable,
  output logic [1:0]  group,
  output logic [31:0] mask
);

  logic       write_port;
  logic [1:0] byte_port;
  logic [7:0] data_port;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_early <= 1'b0;
      group <= 2'd0;
      write_port <= 1'b0;
    end else begin
      enable_early <= cfg_enable;
      group <= cfg_group;
      write_port <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    byte_port <= cfg_byte;
    data_port <= cfg_data;
  end

  // Applied enable
  // The columns' ready registers are computed from enable_early, so they change at the same edge as this
  // register and col_ready is never high while the applied enable is 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_early;
    end
  end

  // Column mask
  // Each byte has its own decoded write. An indexed part-select write here came out of one Verilog writer as a
  // shift by a negative amount, which a simulator then read as a different shift.
  for (genvar index = 0; index < 4; index++) begin : u_mask_byte
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask[8 * index +: 8] <= 8'd0;
      end else if (write_port && (byte_port == 2'(index))) begin
        mask[8 * index +: 8] <= data_port;
      end
    end
  end

endmodule
