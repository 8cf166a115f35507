# the first scan flop takes its functional input in shift
0,/\.SCE(net[0-9]*)/s//.SCE(1'b0)/
