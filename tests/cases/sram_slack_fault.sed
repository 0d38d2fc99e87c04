# Deliberate test fault: the SRAM view asks 13 ns of setup on its inputs, more than a core period
s/values("0.103, 0.103, 0.103"/values("13.0, 13.0, 13.0"/
