# Deliberate test fault: the scan input of column 0's FIFO count bit 0 is tied low, which cuts its chain in two
/u_column\[0\]\.u_fifo\.count\[0\]\$_DFF/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
