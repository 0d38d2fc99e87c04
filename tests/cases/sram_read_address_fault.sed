# Deliberate test fault: the SRAM view asks 13 ns of setup on the read port's address and chip select
/bus(addr1)/,/pin(clk1)/s/0\.103/13.0/g
