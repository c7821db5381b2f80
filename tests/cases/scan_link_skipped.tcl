# Chain 34 loses its 1000th flop: the next flop's SI takes the net that fed it, so the shift must fail
set block [ord::get_db_block]

# SI pin fed by a net, past any buffers that repair put on the chain
proc next_scan_pin {net} {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {[[$pin getMTerm] getName] eq "SI"} {
      return $pin
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      set found [next_scan_pin [[[$pin getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set pin [next_scan_pin [[$block findBTerm "scan_in\[34\]"] getNet]]
for {set position 1} {$position < 1000} {incr position} {
  set pin [next_scan_pin [[[$pin getInst] findITerm QN] getNet]]
}
set skipped [$pin getInst]
set next [next_scan_pin [[$skipped findITerm QN] getNet]]
if {$next eq ""} {
  error "scan_link_skipped: no flop after [$skipped getName]"
}
$next disconnect
$next connect [$pin getNet]
puts "scan_link_skipped: [[$next getInst] getName] now follows the flop before [$skipped getName]"
