# Deliberate test fault: column 0's FIFO count bit 0 loses its reset, which the reset check must find.
# Run with sed -z, because each substitution spans several lines of the netlist.
s/\(\\u_column\[0\]\.u_fifo\.count\[0\]\$_DFF_PP0_ [^;]*\.RESET_B(\)[^)]*/\11'b1/
