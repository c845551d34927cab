# Ties the scan input of the first scan flop in a netlist low
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
