# Deliberate test fault: two scan flops of link 0's symbol counter trade their SCD nets, which the scan check must find.
# Run with sed -z, because each substitution spans several lines of the netlist.
s/\(\\u_link_encoder_0\.symbol_index\[0\]\$_DFFE_PP0P_ [^;]*\.SCD(\)\([^)]*\)\(.*\\u_link_encoder_0\.symbol_index\[1\]\$_DFFE_PP0P_ [^;]*\.SCD(\)\([^)]*\)/\1\4\3\2/
t
s/\(\\u_link_encoder_0\.symbol_index\[1\]\$_DFFE_PP0P_ [^;]*\.SCD(\)\([^)]*\)\(.*\\u_link_encoder_0\.symbol_index\[0\]\$_DFFE_PP0P_ [^;]*\.SCD(\)\([^)]*\)/\1\4\3\2/
