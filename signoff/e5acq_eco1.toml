include = "signoff/e5acq_eco1.limits.toml"
name = "e5acq_eco1"
design = "eco/e5acq_eco1.json"

# the patched RTL resynthesized, and the 1.0 database with its cones copied in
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the request is taken in the setup phase without apb_penable, and registers are word aligned"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers u_core_reset and u_apb_reset"

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.request"]
reason = "four-phase request bit, synchronized in the core by u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "four-phase acknowledge bit, synchronized on the apb side by u_apb_if.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.address", "u_apb_if.write", "u_apb_if.write_data"]
gated_by = ["u_regs.u_request_sync.q"]
reason = "held from the request's rising edge until the acknowledge is seen, and used only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.error"]
gated_by = ["u_apb_if.u_acknowledge_sync.q"]
reason = "held from the acknowledge's rising edge until the next request is served, and captured only when the synchronized acknowledge is high"

# the 1.0 database is kept, except the swept gates and the new sink
[frozen]
start = "build/pnr/e5acq_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
    "_39883_",
    "_39884_",
    "_39885_",
    "_39886_",
    "_39887_",
    "_39888_",
    "_39889_",
    "_39890_",
    "_39891_",
    "_39892_",
    "_39893_",
    "_39894_",
    "_39895_",
    "_39896_",
    "_39897_",
    "_39898_",
    "_39899_",
    "_39900_",
    "_39901_",
    "_39902_",
    "_39903_",
    "_39904_",
    "_39905_",
    "u_regs.done$_SDFFE_PP0P_",
]
reason = "the 23 gates are the old cone of u_regs.read_data[3], which the ECO leaves unread and sweeps; u_regs.done is the new flop, one more sink of an ungated clk leaf"

# hand-off views of the ECO, committed apart from the 1.0 views
[[rebuilt]]
committed = "views/eco1/e5acq.lef"
built = "build/eco1/handoff/e5acq.lef"

[[rebuilt]]
committed = "views/eco1/e5acq_*.lib"
built = "build/eco1/handoff/e5acq_*.lib"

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
