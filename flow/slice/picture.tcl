# Picture of the placed slice

source flow/common/lef.tcl
read_def $::env(RESULTS_DIR)/placed.def

# The picture is drawn once the window exists: cells, macros and the pins on
# M4 and M5, with no supply or signal wiring.
gui::show [join [list \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Layers/*" visible false} \
  {gui::set_display_controls "Layers/M4" visible true} \
  {gui::set_display_controls "Layers/M5" visible true} \
  {gui::set_display_controls "Misc/Instances/Pins" visible false} \
  {gui::set_display_controls "Misc/Instances/Names" visible false} \
  "save_image -width 900 $::env(IMAGE)"] "\n"] false
