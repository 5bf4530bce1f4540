# the first scan link in the netlist is cut, so its SI pin floats
0,/\.SI([^)]*)/s//.SI()/
