# Deliberate test fault: link 0's running disparity flop loses its set, which the reset check must find.
# Run with sed -z, because each substitution spans several lines of the netlist.
s/\(\\u_link_encoder_0\.disparity_positive\$_DFF_PP1_ [^;]*\.SET_B(\)[^)]*/\11'b1/
