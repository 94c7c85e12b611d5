include = "signoff/e5acq_eco1.limits.toml"
name = "e5acq_eco1"
design = "eco/e5acq_eco1.json"

[files]
synth = "build/eco1/syn/e5acq.v"
def = "build/eco1/pnr/e5acq_final.def"
gds = "build/eco1/pnr/e5acq.gds"

[[mode]]
name = "func"
sdc = ["constraints/e5acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/e5acq_shift.sdc"]

# the kit's model has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ECO targets, twice what the synthesized cone predicts (make eco-cone):
# 114 gates and the new register, 23 gates that only the old cone of
# read_data[3] reads, and 247 nets (178 of the cone, 66 of the swept gates,
# the scan input, the clock leaf and the scan enable)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 230

[[goal]]
figure = "cells_removed"
max = 46

[[goal]]
figure = "nets_rerouted"
max = 494
