source flow/common.tcl
source flow/corners.tcl
read_db $build/route.odb
routing_layers
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer M5

# timing on extracted wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/eco
write_spef $build/eco/route.spef
read_spef $build/eco/route.spef
report_corners eco_before

# slew on the scan ports' nets
# Both modes hold scan_en and the scan inputs constant, so no repair has seen the slew of their trees since the
# clock tree stage. Their slew is read with the analysis lifted and 40 ps under the library's 320 ps, since
# routing detours can add that much.
proc scan_slew_misses {} {
  set_mode func
  unset_case_analysis [get_ports {scan_en scan_in*}]
  with_output_to_variable slews { report_check_types -max_slew -violators }
  read_constraints $::func_sdc
  return [regexp -all {VIOLATED} $slews]
}
set_max_transition 280 [current_design]
set slew_misses [scan_slew_misses]
puts "eco: $slew_misses pins over 280 ps of slew, the scan ports' analysis lifted"

# The margins are those that sign-off has taken from the flow's own slack so far, in each mode.
set setup_margin [expr {$new_layout ? 20 : 10}]
set hold_margin 8

# macro pins
# The macros' address and data pins need 50 ps of hold from a typical-only view, and sign-off's extraction read
# the thinnest of them about 1 ps worse than the flow's. Their clock pins take 2 ps more hold uncertainty in this
# session, so that the repair holds those ends to 10 ps.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"]
set macro_clock_pins [lmap pin $macro_clock_pins { if {![sta::is_clock $pin]} continue; set pin }]
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {8 + 2}] $macro_clock_pins
}
set_mode func
puts "eco: [llength $macro_clock_pins] macro clock pins held to [expr {$hold_margin + 2}] ps of hold"
set failing [expr {$slew_misses > 0}]
foreach scene [get_scenes] {
  if {[worst_slack -max -scene $scene] < $setup_margin || [worst_slack -min -scene $scene] < $hold_margin} {
    set failing 1
  }
}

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
  set_mode func
  unset_case_analysis [get_ports {scan_en scan_in*}]
  repair_design
  read_constraints $::func_sdc
  repair_timing -setup -setup_margin $setup_margin
  set hold_repair_options {}
  hook eco_hold
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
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

# timing after the round, on the new wires
if {$failing} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco/eco.spef
  read_spef $build/eco/eco.spef
  report_corners eco_after
  puts "eco: [scan_slew_misses] pins over 280 ps of slew after the round"
}

hook eco
save_stage eco
