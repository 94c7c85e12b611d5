s/(scan_in\[2\])/(scan_in_swap)/
s/(scan_in\[3\])/(scan_in[2])/
s/(scan_in_swap)/(scan_in[3])/
