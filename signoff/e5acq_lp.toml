include = "signoff/e5acq_lp.limits.toml"
name = "e5acq_lp"
design = "design_lp.json"

# release 1.1 RTL, synthesized and laid out afresh at 1.0 GHz for power and area
[files]
synth = "build/syn_lp/e5acq.v"
def = "build/pnr_lp/e5acq_final.def"
gds = "build/pnr_lp/e5acq.gds"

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

# hand-off views of this configuration, committed apart from the 1.0 views
[[rebuilt]]
committed = "views/e5acq_lp/e5acq.lef"
built = "build/handoff_lp/e5acq.lef"

[[rebuilt]]
committed = "views/e5acq_lp/e5acq_*.lib"
built = "build/handoff_lp/e5acq_*.lib"
