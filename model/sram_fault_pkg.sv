// Stuck-bit fault for the SRAM simulation model, set by a testbench at run time.

`timescale 1ns/1ps
package sram_fault_pkg;

  // Instance to fault, matched against the end of the model's own path (for example "u_sram_2.u_macro"). The
  // match takes no boundary before the name, because a flattened netlist may prefix the instance's name.
  // Empty turns the fault off.
  string       fault_instance = "";
  int unsigned fault_word = 0;
  int unsigned fault_bit = 0;
  logic        fault_value = 1'b0;

  // Path without the escapes that a flattened netlist puts around its instance names
  function automatic string plain_path(input string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    return plain;
  endfunction

  function automatic bit names_instance(input string plain);
    int start;
    if (fault_instance.len() == 0) begin
      return 1'b0;
    end
    start = plain.len() - fault_instance.len();
    if (start < 0) begin
      return 1'b0;
    end
    return plain.substr(start, plain.len() - 1) == fault_instance;
  endfunction

  function automatic logic [31:0] faulted_word(input string plain, input logic [8:0] address, input logic [31:0] data);
    logic [31:0] result;
    result = data;
    if (names_instance(plain) && 32'(address) == fault_word && fault_bit < 32) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

endpackage
