# The input buffer of col_data[0] (input1) made a dlygate4sd1_1 delay cell: the column-bus check must fail
s/^(\s*- input1 )sky130_fd_sc_hd__[a-z0-9_]+/\1sky130_fd_sc_hd__dlygate4sd1_1/
