s/^set_clock_uncertainty -setup 30 \[get_clocks clk\]/set_clock_uncertainty -setup 25 [get_clocks clk]/
