create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# every flop but the reset synchronizers is on a chain, and scan_en selects the scan input
set_case_analysis 1 [get_ports scan_en]

# both resets are held released while shifting, which keeps the two synchronizer flops of each
# domain released
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has only a typical view, so it gets twice the derate of the cells around it
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]
set_load 5 [get_ports {pk_valid pk_data* apb_prdata* apb_pready apb_pslverr}]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# core ports and chains 0 to 14
set core_inputs {rst_n scan_en cor_valid cor_data* pk_ready}
set core_outputs {cor_ready pk_valid pk_data*}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_arrival -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_outputs]

# apb ports and chain 15
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[15]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# functional crossings
# no chain changes clock, but the functional paths between the two unrelated clocks are still in
# the netlist, so they keep the one-period bound of the functional mode and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
