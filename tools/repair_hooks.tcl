# Router hooks for the top's flow, sourced by flow/top/checks.tcl from $REPAIR_HOOKS

# Setup repair after the clock tree, on the failing paths alone
# laypnr's repair_timing sizes every cell together before detailed routing. On top run 10 that sweep,
# timed in full, ended at -481 ps from -159 ps and was taken back whole (RSZ-9930), leaving the misses
# as they were. With -few_cells it changes only cells of failing paths, each change timed, and met
# setup with 112 cells resized.
proc repair_failing_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

# Routing forecast before detailed routing
# laypnr's check_routability routes a copy without timing in about 30 s, and its count of violations a
# net where they lie told the top's placements that closed (1.6 to 2.3) from the one that did not (3.1).
proc forecast_routing {file} {
  check_routability -report_file $file
}
