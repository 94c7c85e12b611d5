include = "signoff/e5acq_l3.limits.toml"
name = "e5acq_l3"
design = "design_l3.json"

# the low-power configuration's RTL at three lanes, in an outline of its own
[files]
synth = "build/syn_l3/e5acq.v"
def = "build/pnr_l3/e5acq_final.def"
gds = "build/pnr_l3/e5acq.gds"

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

[[allow]]
what = "unread_input"
names = [
    "cor_data[192]", "cor_data[193]", "cor_data[194]", "cor_data[195]", "cor_data[196]", "cor_data[197]", "cor_data[198]", "cor_data[199]",
    "cor_data[200]", "cor_data[201]", "cor_data[202]", "cor_data[203]", "cor_data[204]", "cor_data[205]", "cor_data[206]", "cor_data[207]",
    "cor_data[208]", "cor_data[209]", "cor_data[210]", "cor_data[211]", "cor_data[212]", "cor_data[213]", "cor_data[214]", "cor_data[215]",
    "cor_data[216]", "cor_data[217]", "cor_data[218]", "cor_data[219]", "cor_data[220]", "cor_data[221]", "cor_data[222]", "cor_data[223]",
    "cor_data[224]", "cor_data[225]", "cor_data[226]", "cor_data[227]", "cor_data[228]", "cor_data[229]", "cor_data[230]", "cor_data[231]",
    "cor_data[232]", "cor_data[233]", "cor_data[234]", "cor_data[235]", "cor_data[236]", "cor_data[237]", "cor_data[238]", "cor_data[239]",
    "cor_data[240]", "cor_data[241]", "cor_data[242]", "cor_data[243]", "cor_data[244]", "cor_data[245]", "cor_data[246]", "cor_data[247]",
    "cor_data[248]", "cor_data[249]", "cor_data[250]", "cor_data[251]", "cor_data[252]", "cor_data[253]", "cor_data[254]", "cor_data[255]"
]
reason = "slot 3 of each beat is ignored with three lanes, and the port keeps its width so that the correlator interface is that of four lanes"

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
committed = "views/e5acq_l3/e5acq.lef"
built = "build/handoff_l3/e5acq.lef"

[[rebuilt]]
committed = "views/e5acq_l3/e5acq_*.lib"
built = "build/handoff_l3/e5acq_*.lib"
