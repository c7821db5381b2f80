# Hold buffer area, Vt mix, utilization and channel widths of one level's database

set level $::env(REPORT_LEVEL)
set stage $::env(REPORT_STAGE)
set database $::env(REPORT_DB)
if {$level ni {slice top} || $stage ni {floorplan layout}} {
  error "level_figures: level $level and stage $stage, expected slice or top and floorplan or layout"
}
if {![file readable $database]} {
  error "level_figures: $database can't be read"
}

# A DEF needs the physical views first
if {[file extension $database] eq ".def"} {
  source flow/common/lef.tcl
  if {$level eq "top"} {
    if {![info exists ::env(SLICE_LEF)] || ![file readable $::env(SLICE_LEF)]} {
      error "level_figures: the top's DEF needs SLICE_LEF, the slice's abstract"
    }
    read_lef $::env(SLICE_LEF)
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]

# A test case may spoil the design here
if {[info exists ::env(REPORT_FAULT)]} {
  source $::env(REPORT_FAULT)
}

set failures 0
proc figure {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $::level $::stage: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc box_area {box} {
  expr {[microns [$box dx]] * [microns [$box dy]]}
}

# Cells
# Taps, end caps, fillers and decaps are left out of every count and area. The repair names its hold
# buffers hold<N>.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set flavors {LVT 0 SLVT 0 RVT 0}
set cell_count 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
    continue
  }
  if {[string match CORE_WELLTAP* [$master getType]] || [string match CORE_SPACER* [$master getType]] ||
      [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  switch -regexp $name {
    {_ASAP7_75t_SL$} { dict incr flavors SLVT }
    {_ASAP7_75t_L$} { dict incr flavors LVT }
    {_ASAP7_75t_R$} { dict incr flavors RVT }
    default { lappend unknown $name }
  }
}
if {!$cell_count || [llength $unknown]} {
  error "level_figures: $cell_count cells, [llength $unknown] of no known Vt flavor [lrange [lsort -unique $unknown] 0 4]"
}

# Utilization
# The slice counts cells and SRAMs over its outline. The top has no target, so its own cells are
# given over the free area of its rows, outside the slices.
if {$level eq "slice"} {
  set core [box_area [$block getCoreArea]]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core}]
  set detail [format "%.1f%%, %.1f um2 of cells and %.1f um2 of SRAMs over %.1f um2" \
    $utilization $cell_area $macro_area $core]
  if {$stage eq "floorplan"} {
    figure utilization [expr {$utilization <= 54.0}] "$detail, limit 54%"
  } else {
    puts "INFO utilization $level $stage: $detail"
  }
} else {
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [box_area [$row getBBox]]}]
  }
  puts [format "INFO utilization %s %s: %.1f%%, %.1f um2 of the top's own cells over %.1f um2 of rows" \
    $level $stage [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]
}

if {$stage eq "layout"} {
  # Hold buffers
  set share [expr {100.0 * $hold_area / $cell_area}]
  figure hold_buffer_area [expr {$share < 10.0}] \
    [format "%.2f%%, %d buffers with %.1f um2 of %.1f um2 of cells, limit under 10%%" $share $hold_count $hold_area $cell_area]

  # Vt mix
  set share [expr {100.0 * [dict get $flavors SLVT] / $cell_count}]
  figure slvt_share [expr {$share <= 25.0}] [format "%.1f%% SLVT, %.1f%% LVT, %.1f%% RVT of %d cells, limit 25%% SLVT" \
    $share [expr {100.0 * [dict get $flavors LVT] / $cell_count}] \
    [expr {100.0 * [dict get $flavors RVT] / $cell_count}] $cell_count]
}

# Channels
# A channel lies between two slices that face each other with no slice between them.
if {$level eq "top" && $stage eq "layout"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "link_slice"} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $boxes] != 8} {
    error "level_figures: [dict size $boxes] slices in the top, expected 8"
  }
  set row_height [ord::microns_to_dbu 0.27]
  set channels 0
  foreach lower [lsort -dictionary [dict keys $boxes]] {
    lassign [dict get $boxes $lower] ax0 ay0 ax1 ay1
    foreach upper [lsort -dictionary [dict keys $boxes]] {
      lassign [dict get $boxes $upper] bx0 by0 bx1 by1
      if {$by0 >= $ay1 && $bx0 < $ax1 && $ax0 < $bx1} {
        set gap [expr {$by0 - $ay1}]
        set between [list $ax0 $ay1 $ax1 $by0]
        set direction above
      } elseif {$bx0 >= $ax1 && $by0 < $ay1 && $ay0 < $by1} {
        set gap [expr {$bx0 - $ax1}]
        set between [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        set direction "right of"
      } else {
        continue
      }
      set blocked 0
      foreach {other box} $boxes {
        lassign $box ox0 oy0 ox1 oy1
        lassign $between cx0 cy0 cx1 cy1
        if {$other ni [list $lower $upper] && $ox0 < $cx1 && $cx0 < $ox1 && $oy0 < $cy1 && $cy0 < $oy1} {
          set blocked 1
        }
      }
      if {$blocked} continue
      incr channels
      figure "channel $upper $direction $lower" [expr {[microns $gap] <= 12.0}] \
        [format "%.3f um (%.1f rows), limit 12 um" [microns $gap] [expr {double($gap) / $row_height}]]
    }
  }
  if {!$channels} {
    figure channels 0 "no channel found between the slices"
  }
}

if {$failures} {
  puts "level_figures: $failures figures failed for the $level at $stage"
  exit 1
}
puts "level_figures: every figure met for the $level at $stage"
