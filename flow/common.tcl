set build $::env(WUE_BUILD)
set_thread_count $::env(WUE_THREADS)

# speed grade and its functional constraints
set grade standard
if {[info exists ::env(WUE_GRADE)]} {
  set grade $::env(WUE_GRADE)
}
set func_sdc [dict get {standard constraints/func.sdc fast constraints/fast/func.sdc compact constraints/func.sdc} $grade]

# The fast grade repairs setup after global routing and in the ECO stage to 20 ps, since its slack at sign-off
# moved by that much between layouts of one netlist (runs/fast_grade.rst). The compact derivative, a new layout
# too, takes the same margin.
set setup_repair [dict get {standard {} fast {-setup_margin 20} compact {-setup_margin 20}} $grade]

# The fast grade and the compact derivative are laid out anew with spare cells. The compact derivative's groups must
# reach every point of its narrower strips (flow/spare_cells.tcl).
set new_layout [expr {$grade in {fast compact}}]
set spare_fill_reach [dict get {standard 0 fast 0 compact 23.0} $grade]

# signal layers, with M8 and M9 kept for the grid
proc routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

# Queries in the constraints must each match something, so a renamed port or cell stops the flow here.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint query matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# every endpoint timed, every input and output delayed, no loop and no unclocked register
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  if {[regexp {Warning} $report]} {
    puts $report
    error "the constraints leave gaps"
  }
}

# Every supply pin on its net, and the grid joined. Cells join the rails only once they are legal, so the grid
# alone is checked before detailed placement.
proc check_supplies {{stage placed}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        }
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are unconnected"
  }
  set grid_only [expr {$stage eq "placed" ? {} : "-floorplanning"}]
  check_power_grid -net VDD {*}$grid_only
  check_power_grid -net VSS {*}$grid_only
}

# macros inside the core, on the placement grid, apart from each other and fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults [format "%s is off the placement grid at (%.3f, %.3f) um" $name [expr {[$box xMin] / 1000.0}] \
        [expr {[$box yMin] / 1000.0}]]
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "illegal macro placement"
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
}
