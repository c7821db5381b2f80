# The divider's toggle flop made a scan flop and put at the head of chain 33, which the top's check must fail
source flow/common/scan.tcl
set block [ord::get_db_block]
swap_scan_flops $block scan_en

set divider [lindex [lmap inst [$block getInsts] {
  if {![string match *u_divider?divided* [$inst getName]]} continue
  set inst
}] 0]

# Head of the chain, past the buffers that repair put after scan_in[33]
set net [[$block findBTerm "scan_in\[33\]"] getNet]
set head ""
while {$head eq ""} {
  set follow ""
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    if {[[$pin getMTerm] getName] eq "SI"} {
      set head $pin
    } elseif {[regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
      set follow [[[$pin getInst] findITerm Y] getNet]
    }
  }
  if {$head eq "" && $follow eq ""} { error "no head on chain 33" }
  set net $follow
}

set head_net [$head getNet]
$head disconnect
$head connect [[$divider findITerm QN] getNet]
[$divider findITerm SI] connect $head_net
