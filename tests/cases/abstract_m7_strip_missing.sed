/^    LAYER M7 /{n;d}
