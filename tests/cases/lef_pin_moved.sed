/^  PIN qry_tdata\[5\]$/,/^  END qry_tdata\[5\]$/s/RECT  \([0-9.]*\) \([-0-9.]*\) \([0-9.]*\)/RECT  1\1 \2 1\3/
