# Settings with the link ports moved to the north edge, which the placed slice must fail
source flow/slice/settings.tcl
set west_pins {}
