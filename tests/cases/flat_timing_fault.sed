# Deliberate test fault: every resistor of the partition's SPEF becomes 2 kohm, as a wrong via table would give
/^\*RES/,/^\*END/s/ [0-9.eE+-]*$/ 2000/
