# Grow the M4 obstruction over the west pins
/^    LAYER M4 ;$/,/^    LAYER M5 ;$/s/^      RECT 0\.144 0\.000 /      RECT 0.000 0.000 /
