# The final database is release 2.0's with the patch's connections and the touched nets' routes of the final DEF,
# so every other object keeps its order and settings. Its DEF must be the final DEF to the byte.
source flow/common.tcl
source flow/corners.tcl
read_db $::env(ECO_START)/final.odb
set block [ord::get_db_block]
source $::env(ECO_PATCH)

set touched [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n]
set file [open $build/final/wue.def]
set final_def [read $file]
close $file

# each routed path of a net's DEF entry: points, vias and the router's patches
proc encode_routes {net entry} {
  set start [string first "+ ROUTED" $entry]
  if {$start < 0} {
    error "metal eco: [$net getName] has no routes in the final DEF"
  }
  set routes [string map {( " ( " ) " ) " ; ""} [string range $entry [expr {$start + 8}] end]]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $encoder begin [odb::dbWire_create $net]
  foreach path [split [regsub -all {\s+NEW\s+} $routes \n] \n] {
    set tokens [regexp -all -inline {\S+} $path]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "metal eco: [$net getName]: no layer [lindex $tokens 0]"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set index 1
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set close [lsearch -start $index $tokens ")"]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
        if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } elseif {[llength $values] == 2} {
          $encoder addPoint $x $y
        } else {
          error "metal eco: [$net getName]: cannot read the point $values"
        }
        set index [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        set index [expr {$index + 7}]
      } else {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$::block findVia $token]
          if {$via eq "NULL"} {
            error "metal eco: [$net getName]: cannot read $token"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
}

foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  if {![regexp "\n    - [string map {[ {\\\[} ] {\\\]}} $name] \[^;\]*;" $final_def entry]} {
    error "metal eco: no entry for $name in the final DEF"
  }
  encode_routes $net $entry
}
write_def $build/eco_metal/database.def
if {[exec sha256sum $build/eco_metal/database.def | cut -c1-64] ne [exec sha256sum $build/final/wue.def | cut -c1-64]} {
  error "metal eco: the final database does not give the final DEF ($build/eco_metal/database.def)"
}
file delete $build/eco_metal/database.def

set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer M5
check_placement
check_supplies
check_antennas -report_file $build/reports/final_antennas.rpt
drt::check_drc -output_file $build/reports/final_drc.rpt
if {[file size $build/reports/final_drc.rpt]} {
  error "metal eco: the router's check finds violations ($build/reports/final_drc.rpt)"
}

write_verilog $build/final/wue.v
write_db $build/final.odb

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/wue.spef
read_spef $build/final/wue.spef
report_corners final
