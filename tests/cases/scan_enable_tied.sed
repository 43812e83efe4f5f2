# Take one scan flop off the scan_en tree: tie its scan enable low
/^ *SDFH.* \\u_cfg\.bresp_reg\[1\]\$[^ ]* /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
