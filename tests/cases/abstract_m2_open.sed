/^    LAYER M2 ;/{N;d}
