$a\
set_false_path -hold -to [get_pins -hierarchical */SI]
