# Scan chain lengths of a placed or routed database, as plusargs for the shift testbench
# Run by tools/verify.mk, with DATABASE, FIRST, CHAINS, PLUSARGS and, at the top, SLICE_PLUSARGS set.
# At the top, SLICE_PLUSARGS gives the slice's lengths, and a chain that enters a slice's scan_in[j]
# goes on from its scan_out[j].

read_db $::env(DATABASE)
set block [ord::get_db_block]
set first $::env(FIRST)
set chains $::env(CHAINS)

set slice_length {}
set slice_inverters {}
if {[info exists ::env(SLICE_PLUSARGS)]} {
  set file [open $::env(SLICE_PLUSARGS)]
  foreach word [split [read $file]] {
    if {[regexp {^\+chain_length_(\d+)=(\d+)$} $word -> index value]} { dict set slice_length $index $value }
    if {[regexp {^\+chain_inverters_(\d+)=(\d+)$} $word -> index value]} { dict set slice_inverters $index $value }
  }
  close $file
}

# Chain pins reached from a net, through any buffers and inverters, each with the inverters passed.
# The same buffers also carry functional fan-out, which ends at no chain pin and drops out.
proc chain_sinks {net inverters} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port [$bterm getName] $inverters] }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set name [[$pin getMTerm] getName]
    if {$name eq "SI" && [string match SDF* $master]} {
      lappend sinks [list flop $inst $inverters]
    } elseif {$master eq "link_slice" && [regexp {^scan_in\[(\d+)\]$} $name -> index]} {
      lappend sinks [list slice $inst $inverters $index]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[chain_sinks $output [expr {$inverters + [regexp {^(INV|CKINV)} $master]}]]
      }
    }
  }
  return $sinks
}

set plusargs {}
for {set index $first} {$index < $first + $chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inverters 0
  set seen {}
  while 1 {
    set sinks [chain_sinks $net 0]
    set ends [lsearch -all -inline -index 1 -exact $sinks "scan_out\[$index\]"]
    if {[llength $ends]} {
      incr inverters [lindex $ends 0 2]
      break
    }
    set sinks [lsearch -all -inline -not -index 0 -exact $sinks port]
    if {[llength $sinks] != 1} {
      error "scan_chains: chain $index has [llength $sinks] next steps after $length flops on net [$net getName]"
    }
    lassign [lindex $sinks 0] kind inst passed slice_index
    incr inverters $passed
    if {[dict exists $seen [$inst getName]]} {
      error "scan_chains: chain $index meets [$inst getName] twice"
    }
    dict set seen [$inst getName] 1
    if {$kind eq "flop"} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      if {![dict exists $slice_length $slice_index]} {
        error "scan_chains: no length for the slice's chain $slice_index"
      }
      incr length [dict get $slice_length $slice_index]
      incr inverters [dict get $slice_inverters $slice_index]
      set net [[$inst findITerm "scan_out\[$slice_index\]"] getNet]
    }
    if {$net eq "NULL"} {
      error "scan_chains: chain $index stops at [$inst getName]"
    }
  }
  puts "chain $index: $length flops, $inverters inverters"
  lappend plusargs "+chain_length_$index=$length" "+chain_inverters_$index=$inverters"
}

set file [open $::env(PLUSARGS) w]
puts $file [join $plusargs \n]
close $file
