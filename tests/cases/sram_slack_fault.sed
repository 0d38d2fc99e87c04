# Deliberate test fault: the SRAM view asks 13 ns of setup on its inputs, more than a core period
s/0\.103/13.0/g
