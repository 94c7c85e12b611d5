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
