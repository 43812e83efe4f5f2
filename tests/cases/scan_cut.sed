# Cut the cfg_clk chain: tie the scan input of one of its flops low
/^ *SDFH.* \\u_cfg\.bresp_reg\[0\]\$[^ ]* /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
