// FIFO of decoded packets for one double column.
// Each entry's data register has its own clock gate, opened only by a write into that entry. The column decodes
// the registered grant itself and pops in the cycle after the grant, while the mux takes the head through its
// AND-OR. The non-empty flag is a register of its own because it is the arbiter's request.
module colgroup_fifo #(
  parameter int FIFO_DEPTH = 2,
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [36:0] write_data,
  input  logic        grant_valid,
  input  logic [4:0]  grant_index,
  output logic        selected,
  output logic [36:0] head_data,
  output logic [1:0]  count,
  output logic        non_empty
);

  localparam int POINTER_BITS = (FIFO_DEPTH > 1) ? $clog2(FIFO_DEPTH) : 1;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(FIFO_DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [1:0]              count_next;
  logic [36:0]             entry_data [FIFO_DEPTH];

  // Grant decode
  assign selected = grant_valid && (grant_index == 5'(COLUMN));

  // Entries
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : u_entry
    logic        gated_clk;
    logic [36:0] data;

    eoc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && (write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= write_data;
    end

    assign entry_data[entry] = data;
  end

  // Head
  always_comb begin
    head_data = entry_data[0];
    for (int entry = 1; entry < FIFO_DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_data = entry_data[entry];
      end
    end
  end

  // Pointers and flags
  assign count_next = count + 2'(write) - 2'(selected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= 2'd0;
      non_empty <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (selected) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      non_empty <= (count_next != 2'd0);
    end
  end

endmodule
