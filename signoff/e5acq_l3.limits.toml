kind = "block"
kit = "asap7"
# three lanes: about 37,500 placed cells (three quarters of the four-lane
# estimate) and 15 macros; the ceiling is twice that
cells = 75000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 1.0

# clocks by mode, the functional clock at 1.0 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# correlator stream, adjacent block
[[timing.port]]
name = ["cor_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
load_ff = 2.0

# peak report, allocator across the die
[[timing.port]]
name = ["pk_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
load_ff = 5.0

# apb
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 5.0

# other ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

# outline at 52% starting utilization, 1.4:1: the three-lane trial placement
# held 8,679 um2 of cells, taps and macros, which the floorplan rule turns
# into a die of about 17,800 um2; about 1% is left for the cells added since
# that run and the rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max = 18000
