// One buffer SRAM with its BIST mux and read-capture pair. Port 0 only writes and port 1 only reads.
// Read data leaves the macro after the falling edge and is gone soon after the next rising edge, so
// it is caught one edge after each read. A word-0 read lands in capture_word0 and a word-1 read in
// capture_word1, and the pair then holds until the next read of the same word. While BIST owns the
// pins every read lands in capture_word1, which is the register that the BIST compares.
module eoc_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        select,
  input  logic        bist_csb0,
  input  logic [8:0]  bist_addr0,
  input  logic [31:0] bist_din0,
  input  logic        bist_csb1,
  input  logic [8:0]  bist_addr1,
  input  logic        write_csb,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_csb,
  input  logic [8:0]  read_address,
  output logic [31:0] capture_word0,
  output logic [31:0] capture_word1,
  output logic        capture_valid
);

  logic        csb0;
  logic [8:0]  addr0;
  logic [31:0] din0;
  logic        csb1;
  logic [8:0]  addr1;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read_sampled;
  logic        word1_sampled;
  logic        select_sampled;
  logic        load_word0;
  logic        load_word1;
  logic        clk_word0;
  logic        clk_word1;

  // BIST mux
  assign csb0  = select ? bist_csb0 : write_csb;
  assign addr0 = select ? bist_addr0 : write_address;
  assign din0  = select ? bist_din0 : write_data;
  assign csb1  = select ? bist_csb1 : read_csb;
  assign addr1 = select ? bist_addr1 : read_address;

  // Macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Read sampled with the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled   <= 1'b0;
      word1_sampled  <= 1'b0;
      select_sampled <= 1'b0;
    end else begin
      read_sampled   <= !csb1;
      word1_sampled  <= addr1[0];
      select_sampled <= select;
    end
  end

  assign load_word0 = read_sampled && !word1_sampled && !select_sampled;
  assign load_word1 = read_sampled && (word1_sampled || select_sampled);

  // The capture registers are clock-gated rather than enabled so that dout1 meets their D pins with no
  // mux in the way. That half-cycle path is the tightest one at the SRAM.
  eoc_clock_gate u_gate_word0 (
    .clk         (clk),
    .enable      (load_word0),
    .test_enable (scan_en),
    .gated_clk   (clk_word0)
  );

  eoc_clock_gate u_gate_word1 (
    .clk         (clk),
    .enable      (load_word1),
    .test_enable (scan_en),
    .gated_clk   (clk_word1)
  );

  // Read capture
  always_ff @(posedge clk_word0) begin
    capture_word0 <= dout1;
  end

  always_ff @(posedge clk_word1) begin
    capture_word1 <= dout1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_sampled && word1_sampled && !select_sampled;
    end
  end

endmodule
