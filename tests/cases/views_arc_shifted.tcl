# Top timing model with the late clock-to-output rise of link_credit[6] 25 ps early: tclsh views_arc_shifted.tcl IN.lib OUT.lib

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set pin [string first {pin("link_credit[6]")} $text]
set late -1
set start $pin
while {[set group [string first "timing()" $text $start]] >= 0} {
  set end [string first "timing()" $text [expr {$group + 1}]]
  set body [string range $text $group [expr {$end < 0 ? "end" : $end - 1}]]
  if {![string match "*sdf_cond*" $body]} {
    set late $group
    break
  }
  set start [expr {$group + 1}]
}
if {$pin < 0 || $late < 0} {
  error "views_arc_shifted: no late arc of link_credit\[6\] in $source"
}

set open [string first "cell_rise(" $text $late]
set first [string first "values(" $text $open]
set last [string first ");" $text $first]
set table [string range $text $first $last]
set shifted [regsub -all {(-?[0-9]+\.?[0-9]*)} $table {[format %.2f [expr {\1 - 25.0}]]}]
set shifted [subst -nobackslashes -novariables $shifted]

set channel [open $target w]
puts -nonewline $channel [string replace $text $first $last $shifted]
close $channel
