$a\
set_disable_timing -from CLK -to GCLK [get_lib_cells */ICGx*]
