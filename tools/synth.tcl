source $env(TECH_SETUP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# libraries at the setup corner
foreach vt $tech(vt_used) {
    foreach file $tech(lib,$vt,$tech(corner,setup)) {
        read_liberty $file
    }
}

# the macro's view is in ns and pF, so it must come after the cell libraries,
# whose first file sets the units (ps, fF)
read_liberty $tech(macro_lib)

read_lef $tech(tech_lef)
foreach file [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $file
}

set_dont_use -quiet [concat $tech(dont_use) $tech(layout_only)]
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_FILES)
link_design

# the clock gates are instantiated by hand, an always-open one would be dropped
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Paths are built 5% longer than layout will time them, because the estimate
# left ripple adders that missed the clock by up to 150 ps after placement.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/stages -removed $out/removed.txt

write_netlist $out/$env(SYNTH_TOP).v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
report_results
