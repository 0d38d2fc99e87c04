// Simulation model of the kit's 512x32 1RW+1R SRAM macro, quiet and with the kit model's timing.
// Inputs are sampled on the rising edge, writes land and reads start on the falling edge, and
// read data is valid 3 ns after the falling edge and unknown from 1 ns after the next rising
// edge. The unknown window keeps the read-capture race visible in simulation.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  import sram_fault_pkg::*;

  logic [31:0] mem [0:511];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;

  // Own path for the stuck-bit fault
  string instance_path;

  initial begin
    instance_path = plain_path($sformatf("%m"));
  end

  // port 0 sample
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
    dout0      <= #1 'x;
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_reg[b]) begin
          mem[addr0_reg][8*b +: 8] <= din0_reg[8*b +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #3 faulted_word(instance_path, addr0_reg, mem[addr0_reg]);
    end
  end

  // port 1 sample
  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    dout1     <= #1 'x;
  end

  // port 1 read
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #3 faulted_word(instance_path, addr1_reg, mem[addr1_reg]);
    end
  end

endmodule
