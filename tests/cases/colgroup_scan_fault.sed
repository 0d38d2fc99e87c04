# Deliberate test fault: two scan flops of column 0's FIFO count trade their SCD nets, which the scan check must find.
# Run with sed -z, because each substitution spans several lines of the netlist.
s/\(\\u_column\[0\]\.u_fifo\.count\[0\]\$_DFF_PP0_ [^;]*\.SCD(\)\([^)]*\)\(.*\\u_column\[0\]\.u_fifo\.count\[1\]\$_DFF_PP0_ [^;]*\.SCD(\)\([^)]*\)/\1\4\3\2/
t
s/\(\\u_column\[0\]\.u_fifo\.count\[1\]\$_DFF_PP0_ [^;]*\.SCD(\)\([^)]*\)\(.*\\u_column\[0\]\.u_fifo\.count\[0\]\$_DFF_PP0_ [^;]*\.SCD(\)\([^)]*\)/\1\4\3\2/
