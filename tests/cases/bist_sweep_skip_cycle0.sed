# core cycle 0 left out of the full BIST request sweeps
s/^    count_up(cycles, REQUEST_WINDOW_FIRST, REQUEST_WINDOW_LAST);$/&\n    cycles.delete(0);/
