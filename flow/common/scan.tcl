# Scan insertion by odb: swap and stitch

# Scan twin of a flop master, or "" for cells without one. ASAP7's SDFH and
# SDFL have only QN, like the DFFHQN and DFFLQN that they replace.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavor
  }
  return ""
}

# Net of a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace every flop by its scan twin, with SE on scan_en and SI open, and
# put the test enable of every clock gate on scan_en. Flops named in kept
# stay as they are.
proc swap_scan_flops {block enable_port {kept {}}} {
  set db [ord::get_db]
  set enable [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [$inst getName] in $kept} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "scan: no master $twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $enable} {
      $pin disconnect
      $pin connect $enable
      incr gates
    }
  }
  puts "scan: $swapped flops swapped, $gates clock gates moved to $enable_port"
  if {[llength $kept]} {
    puts "scan: [llength $kept] flops kept off the chains: $kept"
  }
}

# Cut tie cells and nets that nothing reads any more
proc remove_dead_ties {block} {
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        $pin disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# A chain's last flop drives scan_out, so it may drive no other port and may
# not be a synchronizer's first stage.
proc can_end_chain {inst first_stages} {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    return 0
  }
  expr {[$inst getName] ni $first_stages}
}

# Stitch the scan flops into chains by place. The flops are cut into vertical
# strips of equal count, one a chain, and each strip is walked from the north
# edge down in bands, east and west in turn. Chain i runs from
# scan_in[first + i] to scan_out[first + i]. Every flop inverts, as SDFH has
# only QN. A flop whose D comes straight from one of the asynchronous ports
# is a synchronizer's first stage, and it is moved off the end of its chain
# because the tester would sample it there.
proc stitch_scan_chains {block chains band {first 0} {asynchronous_ports {}}} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  if {![llength $flops]} {
    error "scan: no scan flops"
  }
  set first_stages {}
  foreach port $asynchronous_ports {
    set found 0
    foreach pin [[port_net $block $port] getITerms] {
      if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "D"} {
        lappend first_stages [[$pin getInst] getName]
        incr found
      }
    }
    if {!$found} {
      error "scan: no synchronizer flop takes $port"
    }
  }

  set band_dbu [ord::microns_to_dbu $band]
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {$first + $chain}]
    set low [expr {$chain * $count / $chains}]
    set high [expr {($chain + 1) * $count / $chains - 1}]
    set strip {}
    foreach flop [lrange $flops $low $high] {
      lassign $flop inst x y
      set row [expr {$y / $band_dbu}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend strip [list $inst $row $key]
    }
    set strip [lsort -integer -index 2 $strip]
    set strip [lsort -integer -decreasing -index 1 $strip]
    set end [llength $strip]
    while {$end > 0 && ![can_end_chain [lindex $strip $end-1 0] $first_stages]} {
      incr end -1
    }
    if {$end == 0} {
      error "scan: no flop can end chain $index"
    }
    if {$end < [llength $strip]} {
      set strip [concat [lrange $strip 0 $end-2] [lrange $strip $end end] [list [lindex $strip $end-1]]]
    }

    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $strip {
      set inst [lindex $flop 0]
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    set output [$block findBTerm "scan_out\[$index\]"]
    if {$output eq "NULL"} {
      error "scan: no port scan_out\[$index\]"
    }
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      foreach pin [$old getITerms] {
        $pin disconnect
      }
      odb::dbNet_destroy $old
    }
    if {[llength [$previous getBTerms]]} {
      error "scan: the last flop of chain $index already drives a port"
    }
    $output connect $previous
    puts "scan: chain $index has [llength $strip] flops"
  }
  remove_dead_ties $block
}
