# Deliberate test fault: the first nand2 of the placed netlist becomes an and2, so its output is inverted
0,/ sky130_fd_sc_hd__nand2_1 /{
  / sky130_fd_sc_hd__nand2_1 /{
    s// sky130_fd_sc_hd__and2_1 /
    :output
    n
    s/\.Y(/.X(/
    T output
  }
}
