source flow/common.tcl
source flow/corners.tcl
read_db $build/place.odb
routing_layers
read_constraints $::func_sdc
check_constraints

# macro clock pins off the tree
# A macro pin on a net with registers would get a tree of its own, balanced by the macro's insertion delay and
# far from its registers' arrival, so those pins are disconnected here and joined to the register tree below.
set block [ord::get_db_block]
set macro_clocks {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"]] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  set registers [lmap other [$net getITerms] {
    if {[$other isOutputSignal] || [[[$other getInst] getMaster] isBlock]} continue
    set other
  }]
  if {![llength $registers]} {
    continue
  }
  lappend macro_clocks $term [$net getName] $pin
  $term disconnect
}
puts "macro clock pins moved onto the register tree: [expr {[llength $macro_clocks] / 3}]"

# tree
# Clock wires are estimated on M5, where the tree is routed, since the platform's value is that of the thin layers.
set_wire_rc -clock -layer M5
set clock_tree_limits {}
hook clock_tree
if {$grade eq "fast"} {
  source flow/clock_tree_fast.tcl
} else {
  set clock_buffer BUFx12f_ASAP7_75t_L
  clock_tree_synthesis -buf_list $clock_buffer -root_buf BUFx24_ASAP7_75t_L -sink_clustering_buffer $clock_buffer \
    {*}$clock_tree_limits
}

# macro clock pins onto the nearest leaf of their own register tree
# A macro's clock pin would slow the edges of a whole leaf, so each macro gets a buffer of its own beside the pin,
# fed from the net ahead of that leaf's buffer. The macro is then clocked about when the leaf's registers are.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } else {
      set sinks 1
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}
proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  return {0 0}
}
proc feeding_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      foreach input [[$term getInst] getITerms] {
        if {[$input isInputSignal]} {
          return [$input getNet]
        }
      }
    }
  }
  return $net
}
foreach {term name pin_object} $macro_clocks {
  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves [$block findNet $name]] {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [feeding_net $best]
  $term connect $feed
  insert_buffer -load_pins $pin_object -buffer_cell $clock_buffer -location [list [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}]] -buffer_name macro_clock -net_name macro_clock
  puts [format "%s/%s beside %s, fed from %s, %.1f um from the leaf's driver" [[$term getInst] getName] \
    [[$term getMTerm] getName] [$best getName] [$feed getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement

# port budgets against the built tree
# The constraints are not checked again here, because the timer then counts the unloaded input bits (own_req[63:51]
# and the spare acknowledgment bits) as unconstrained endpoints.
set ::clock_tree_built 1
read_constraints $::func_sdc

# setup and hold repair at both corners
# The HB delay cells are freed for hold, which the macro inputs need about 50 ps of at every corner.
unset_dont_use {HB*xp67_ASAP7*}
estimate_parasitics -placement
repair_timing -setup
if {$grade eq "fast"} {
  source flow/clock_skew.tcl
}
repair_timing -hold -hold_margin 5

# scan inputs and scan enable
# Placement buffers no input under case analysis, so a scan input that reaches its first flop directly gets its
# buffer here. Functional mode holds the scan ports constant, so the analysis is lifted while the scan enable's
# slew and the scan inputs' hold are repaired, and the functional constraints are then read again. The inputs
# arrive 25 ps before the tester's zero hold-side delay, for what routing adds to these short paths.
foreach port [get_ports scan_in*] {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  set direct [lmap load [$net getITerms] {
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} continue
    set load
  }]
  if {[llength $direct]} {
    insert_buffer -net [get_full_name $port] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_input \
      -net_name scan_input
  }
}
unset_case_analysis [get_ports {scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min -25 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min -25 [get_ports {scan_in[47]}]
estimate_parasitics -placement
repair_design -slew_margin 25
repair_timing -hold -hold_margin 5
read_constraints $::func_sdc

global_connect
detailed_placement
check_placement
check_macros
check_supplies

estimate_parasitics -placement
report_corners cts

hook cts
save_stage cts
