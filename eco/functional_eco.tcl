source flow/common.tcl
source flow/corners.tcl
set start $::env(ECO_START)
read_db $start/final.odb
routing_layers

# the database read must be the start whose DEF has release 1.1's checksum
file mkdir $build/eco_functional
write_def $build/eco_functional/start.def
set expected [lindex [split [string trim [exec grep {final/wue.def} eco/start.sha256]]] 0]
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

# Start cells that drive nothing after the patch go, with the nets that they alone drove. A listed cell that still
# drives a load stops the stage.
set removed_nets 0
set removed_outputs {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no start cell $name to remove"
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL" || ![$term isOutputSignal]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[lsearch -exact $eco_removed [$peer getName]] < 0} {
        error "eco: $name still drives [$peer getName]/[[$other getMTerm] getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      error "eco: $name still drives a port"
    }
    lappend removed_outputs [$net getName]
  }
  odb::dbInst_destroy $inst
}
foreach name [lsort -unique $removed_outputs] {
  set net [$block findNet $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "eco: [llength $eco_removed] start cells removed with $removed_nets nets"

# Each pin of a start cell that is on a start net after the patch must stay on it: repairs may buffer only the
# patch's own nets.
proc start_pin_nets {} {
  set pins [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set pins "[$inst getName]/[[$term getMTerm] getName]" [$net getName]
    }
  }
  return $pins
}
set patched_pins [start_pin_nets]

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

# A new register starts on its sibling's place, since the clock net that it joins already reaches there, and is
# legalized beside it. The cones that it reads and drives then grow from it like the rest of the patch.
set new_registers {}
foreach pair $eco_registers {
  lassign $pair name sibling
  set inst [$block findInst $name]
  set other [$block findInst $sibling]
  if {$inst eq "NULL" || $other eq "NULL"} {
    error "eco: no new register $name or sibling $sibling"
  }
  $inst setLocation {*}[$other getLocation]
  $inst setOrient [$other getOrient]
  $inst setPlacementStatus PLACED
  lappend new_registers $name
}
place_new [lmap inst $eco_cells { if {[$inst getName] in $new_registers} continue; set inst }]
puts "eco: [llength $new_registers] new registers placed on their siblings"

# A wide net of the patch (the in-range flags, the buffered index bits) gets a tree of strong buffers: its sinks
# are halved along the longer side of their box until each group has at most 16, and each group takes a buffer at
# its middle. Electrical repair alone strings buffers one after another on such a net, which leaves its far end
# late.
set tree_buffers 0
proc sink_middle {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    set box [[$term getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $terms])}] [expr {round($y / [llength $terms])}]]
}
proc split_sinks {terms} {
  if {[llength $terms] <= 16} {
    return [list $terms]
  }
  set xs {}
  set ys {}
  foreach term $terms {
    set box [[$term getInst] getBBox]
    lappend xs [list $term [expr {[$box xMin] + [$box xMax]}]]
    lappend ys [list $term [expr {[$box yMin] + [$box yMax]}]]
  }
  set xs [lsort -integer -index 1 $xs]
  set ys [lsort -integer -index 1 $ys]
  set order [expr {[lindex $xs end 1] - [lindex $xs 0 1] > [lindex $ys end 1] - [lindex $ys 0 1] ? $xs : $ys}]
  set half [expr {[llength $order] / 2}]
  set low {}
  set high {}
  foreach item [lrange $order 0 [expr {$half - 1}]] {
    lappend low [lindex $item 0]
  }
  foreach item [lrange $order $half end] {
    lappend high [lindex $item 0]
  }
  return [concat [split_sinks $low] [split_sinks $high]]
}
proc fanout_tree {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
    }
  }
  if {[llength $sinks] <= 16} {
    return
  }
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
  foreach group [split_sinks $sinks] {
    incr ::tree_buffers
    set buffer [odb::dbInst_create $::block $master eco_tree_$::tree_buffers]
    set branch [odb::dbNet_create $::block eco_tree_n$::tree_buffers]
    $branch setSigType SIGNAL
    foreach term $group {
      $term disconnect
      $term connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}[sink_middle $group]
    $buffer setPlacementStatus PLACED
  }
  fanout_tree $net
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $start_pins [$net getName]]} {
    fanout_tree $net
  }
}
puts "eco: $tree_buffers buffers in the trees of the patch's wide nets"
detailed_placement
check_placement

# how far each new register landed from its sibling, um
set farthest 0.0
foreach pair $eco_registers {
  lassign [[$block findInst [lindex $pair 0]] getLocation] x y
  lassign [[$block findInst [lindex $pair 1]] getLocation] x0 y0
  set farthest [expr {max($farthest, (abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron]))}]
}
puts [format "eco: new registers at most %.2f um from their siblings" $farthest]

# Electrical repair of the patch before it is routed: the in-range flags and the copied cones' wide nets get
# buffers. Every start cell and every start net is kept from it, so it can only size and buffer the patch's nets.
proc keep_start {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch [dict exists $::start_pins [$net getName]]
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
# The touched nets are routed globally first, and repaired against those routes as the layout flow repairs after
# its global route.
keep_start
set touched [touched_nets]
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/functional_eco_global_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
hook repair_design
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/functional_eco_repaired_congestion.rpt
release_start
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr new_cells
  }
}
puts "eco: $new_cells new cells after the electrical repair"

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
  keep_start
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
set unlisted 0
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    if {[lsearch -exact $eco_removed $name] < 0} {
      incr unlisted
      puts "eco: start cell $name removed, which the patch does not list"
    }
  }
}
if {$moved || $resized || $unlisted || $removed != [llength $eco_removed]} {
  error "eco: $moved start cells moved, $resized resized, $removed removed of [llength $eco_removed] listed"
}
set moved_pins 0
dict for {pin net} [start_pin_nets] {
  if {![dict exists $patched_pins $pin]} continue
  set before [dict get $patched_pins $pin]
  if {$net ne $before && [dict exists $start_pins $before]} {
    incr moved_pins
    puts "eco: start pin $pin moved from start net $before to $net"
  }
}
if {$moved_pins} {
  error "eco: $moved_pins start pins left their start nets in the repairs"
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
