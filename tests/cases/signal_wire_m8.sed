0,/ NEW M4 ( /s// NEW M8 ( /
