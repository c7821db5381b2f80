# Failing case of the functional ECO's structure checks: awready's reset gate takes address_held's QN
# straight, without the AND4 that the ECO expects behind it, and the ECO must stop on it
set gate [$block findInst {u_axil_reset_gate.g_bit[4].u_and}]
set held [$block findInst {u_axil_slave.address_held$_DFFE_PP_}]
foreach pin {A B} {
  set iterm [$gate findITerm $pin]
  if {[[$iterm getNet] getBTermCount] == 0} {
    $iterm disconnect
    $iterm connect [[$held findITerm QN] getNet]
    puts "eco_ready_not_and4: [$gate getName]/$pin now on address_held's QN"
    break
  }
}
