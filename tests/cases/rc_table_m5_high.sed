s/^\(set_layer_rc -layer M5 .*-capacitance \)[0-9.e+-]*$/\12.2800e-01/
