# Functional ECO of release 1.2 on the routed database of release 1.1 (doc/plan.rst, Functional ECO).
# Every start cell keeps its master, place and orientation; the patch's cells are placed into the gaps that the
# fill leaves, the nets that the patch touches are repaired and routed again, and the fill is put back.
source flow/common.tcl
source flow/corners.tcl
set start $::env(ECO_START)
read_db $start/final.odb
routing_layers

# the database read must be the start whose DEF has release 1.1's checksum
file mkdir $build/eco_functional
write_def $build/eco_functional/start.def
set expected [lindex [split [string trim [exec grep {final/wue.def} start/final.sha256]]] 0]
set actual [lindex [exec sha256sum $build/eco_functional/start.def] 0]
if {$actual ne $expected} {
  error "eco: the start database gives DEF $actual, not release 1.1's $expected"
}
file delete $build/eco_functional/start.def
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer M5
file mkdir $build/reports $build/eco_functional

set block [ord::get_db_block]
proc is_fill {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# the start: each cell's master and place, each net's pins, and the kept flags
set start_cells [dict create]
set start_pins [dict create]
set kept_nets {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set start_pins [$net getName] [net_pins $net]
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
  }
}
puts "eco: start of [dict size $start_cells] cells and [dict size $start_pins] signal nets, [llength $kept_nets] kept"

# timing of the start on its own extraction
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_functional/start.spef
read_spef $build/eco_functional/start.spef
report_corners functional_eco_start

# The fill goes, and comes back at the end around the new cells. Every start cell is locked in place.
set fill 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: $fill fill cells taken out"
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# the patch: new cells, new nets and moved pins, as the patch script wrote them
source $::env(ECO_PATCH)

# Each new cell starts at the middle of its nets, each net counted once at the middle of its placed pins, and is
# then legalized into free sites. Nets of more than 32 pins (the in-range flags before buffering) are left out
# of a cell's middle while it has others. Cells whose nets reach no placed cell wait for a later pass, so that a
# copied cone grows from the start cells that it reads, and two passes over all new cells then even it out.
proc net_middle {net inst} {
  set xs {}
  set ys {}
  foreach other [$net getITerms] {
    set peer [$other getInst]
    if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
    lassign [$peer getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
proc cell_middle {inst} {
  set small {}
  set large {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set middle [net_middle $net $inst]
    if {![llength $middle]} continue
    if {[llength [$net getITerms]] > 32} {
      lappend large $middle
    } else {
      lappend small $middle
    }
  }
  set points [expr {[llength $small] ? $small : $large}]
  if {![llength $points]} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}
proc place_new {cells} {
  set pending $cells
  set pass 0
  while {[llength $pending]} {
    incr pass
    set found {}
    set rest {}
    foreach inst $pending {
      set middle [cell_middle $inst]
      if {[llength $middle]} {
        lappend found $inst $middle
      } else {
        lappend rest $inst
      }
    }
    if {![llength $found]} {
      error "eco: [llength $rest] new cells reach no placed cell, such as [[lindex $rest 0] getName]"
    }
    foreach {inst middle} $found {
      $inst setLocation {*}$middle
      $inst setPlacementStatus PLACED
    }
    puts "eco: placement pass $pass: [expr {[llength $found] / 2}] new cells placed, [llength $rest] waiting"
    set pending $rest
  }
  for {set round 0} {$round < 2} {incr round} {
    foreach inst $cells {
      set middle [cell_middle $inst]
      $inst setLocation {*}$middle
    }
  }
}
place_new $eco_cells
detailed_placement
check_placement

# Electrical repair of the patch before it is routed: the in-range flags and the copied cones' wide nets get
# buffers. Every start cell and every net that the patch leaves alone is kept from it.
proc keep_start {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 1
  }
  foreach net [touched_nets] {
    $net setDoNotTouch 0
  }
}
proc release_start {} {
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
  foreach net $::kept_nets {
    $net setDoNotTouch 1
  }
}

proc touched_nets {} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      lappend touched $net
    }
  }
  return $touched
}

# The touched nets lose their wires and are routed again, alone.
proc reroute {nets report} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::build/reports/${report}_congestion.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::build/reports/${report}_drc.rpt
}
keep_start
estimate_parasitics -placement
repair_design
hook repair_design
detailed_placement
check_placement
release_start
puts "eco: [expr {[llength [$block getInsts]] - [dict size $start_cells]}] new cells after the electrical repair"

set touched [touched_nets]
puts "eco: [llength $touched] nets touched by the patch"
reroute $touched functional_eco

proc time_layout {stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/eco_functional/$stage.spef
  read_spef $::build/eco_functional/$stage.spef
  report_corners $stage
}
time_layout functional_eco_patched

# A repair round where the margins of the layout's own ECO stage are missed. It acts on the touched nets alone:
# every start cell and every other net is kept from it.
set setup_margin 10
set hold_margin 8
set failing 0
foreach scene [get_scenes] {
  if {[worst_slack -max -scene $scene] < $setup_margin || [worst_slack -min -scene $scene] < $hold_margin} {
    set failing 1
  }
}
if {$failing} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 1
  }
  foreach net $touched {
    $net setDoNotTouch 0
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set before_pins [dict create]
  foreach net [$block getNets] {
    dict set before_pins [$net getName] [net_pins $net]
  }
  global_route -start_incremental
  repair_design
  hook repair_design
  repair_timing -setup -setup_margin $setup_margin
  set hold_repair_options {}
  hook eco_hold
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  detailed_placement
  check_placement
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend changed $net
      }
    }
  }
  set changed [lsort -unique $changed]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: repair round changed [llength $changed] nets"
  global_route -end_incremental -congestion_report_file $build/reports/functional_eco_repair_congestion.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/functional_eco_repair_drc.rpt
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
} else {
  puts "eco: every scene meets the margins after the patch, so no repair round"
}

# nothing of the start moved, went or changed its master
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts "eco: start cell $name changed from $master to [[$inst getMaster] getName]"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
    puts "eco: start cell $name moved"
  }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts "eco: start cell $name removed"
  }
}
if {$moved || $resized || $removed} {
  error "eco: $moved start cells moved, $resized resized and $removed removed"
}
set touched [touched_nets]
puts "eco: $added cells added, [llength $touched] nets rerouted"

# start cells get their own placement status back
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# fill, checks and the finished views, as the finishing stage of the layout writes them
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies
check_antennas -report_file $build/reports/final_antennas.rpt
drt::check_drc -output_file $build/reports/final_drc.rpt

set figures [open $build/eco_functional/figures.txt w]
puts $figures "cells_added $added"
puts $figures "cells_removed $removed"
puts $figures "cells_resized $resized"
puts $figures "cells_moved $moved"
puts $figures "nets_rerouted [llength $touched]"
close $figures

file mkdir $build/final
write_def $build/final/wue.def
write_verilog $build/final/wue.v
write_db $build/final.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/wue.spef
read_spef $build/final/wue.spef
report_corners final
