create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# shift paths are timed in the shift mode, so scan_en is held low here
set_case_analysis 0 [get_ports scan_en]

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

# correlator stream
set_input_delay {*}$core_arrival -max 400 [get_ports {cor_valid cor_data*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {cor_valid cor_data*}]
set_output_delay {*}$core_arrival -max 400 [get_ports cor_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports cor_ready]

# peak report
set_input_delay {*}$core_arrival -max 550 [get_ports pk_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports pk_ready]
set_output_delay {*}$core_arrival -max 550 [get_ports {pk_valid pk_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {pk_valid pk_data*}]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 4500 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# scan ports, chain 15 on pclk
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 400 [get_ports $core_scan_inputs]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_arrival -max 400 [get_ports $core_scan_outputs]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_arrival -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_arrival -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[15]}]

# apb request into the core
# the held address, write data and direction are loaded with the request bit and are stable well
# before the synchronized request rises, so every path from pclk to clk is bounded to one core
# period, and its hold check, which has no meaning between unrelated clocks, is dropped
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# acknowledge back to apb
# the held read data and error flag are loaded with the acknowledge bit and are stable before the
# synchronized acknowledge rises, so the paths from clk to pclk get the same bound and no hold check
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# asynchronous resets
# rst_n and presetn assert asynchronously and reach only the clear pins of their reset
# synchronizers, so they carry no input delay and are bounded to one core period instead, with
# no hold check because the two synchronizer stages order the release
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
