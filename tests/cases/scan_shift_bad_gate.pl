# ties the test enable of the netlist's first clock gate low, so that the
# flops behind it hold in shift unless their functional enable happens to be high
s/(\bICG\w+\s+\S+\s*\([^;]*?\.SE\s*\()[^)]*\)/${1}1'b0)/ or die "no clock gate with a test enable\n";
