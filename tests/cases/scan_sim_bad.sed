# Bad chain list for the shift simulation: chain 3 one flop longer, chain 106 one inversion short
/^3\t/ s/^3\tcore_clk\t498\t498\t/3\tcore_clk\t499\t498\t/
/^106\t/ s/^106\tdma_clk\t385\t385\t/106\tdma_clk\t385\t384\t/
