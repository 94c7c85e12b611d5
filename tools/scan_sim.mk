# four-state run of the shift bench, from the folder that holds its chain parameters
scan_sim_run = poppy sim -f files.f --top scan_shift_tb --timescale 1ns/1ps -nospecify \
    --threads 1 --build-threads $(CHECK_THREADS)
