# Bad chain list: the first chain over the limit, the cfg_clk chain ending on its synchronizer's first stage, the last chain in core_clk
2 s/^0\tcore_clk\t[0-9]*\t/0\tcore_clk\t612\t/
/\tcfg_clk\t/ s/\t[^\t]*$/\tu_cfg_rst_sync.first_stage$_DFF_P_/
$ s/\tdma_clk\t/\tcore_clk\t/
