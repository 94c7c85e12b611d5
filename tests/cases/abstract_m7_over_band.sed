/^    LAYER M7 /,/^    LAYER M8 ;/s/^     RECT  [0-9.]* /     RECT  0.000 /
