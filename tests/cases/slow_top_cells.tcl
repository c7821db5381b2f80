# The top's own cells three times slower than their library says, as if timed at the wrong corner
set_timing_derate -late 3.0 -cell_delay [get_cells -filter "is_hierarchical == 0" *]
