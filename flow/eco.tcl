source flow/common.tcl
source flow/corners.tcl
read_db $build/route.odb
routing_layers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_rc -clock -layer M5

# timing on extracted wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/eco
write_spef $build/eco/route.spef
read_spef $build/eco/route.spef
report_corners eco_before

# The margins are those that sign-off has taken from the flow's own slack so far.
set setup_margin 10
set hold_margin 8
set failing [expr {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin}]

# repair round
# Only cells that are new or changed move, and the nets on them lose their wires, so that the router takes up
# those nets alone.
if {$failing} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/eco_drc.rpt
  global_connect
  check_placement
  check_supplies
} else {
  puts "eco: every corner meets the margins, so nothing is changed"
}

hook eco
save_stage eco
