source flow/common.tcl
source flow/platform.tcl
read_verilog $build/synth/wue.v
link_design wue
read_constraints $::func_sdc
check_constraints

# outline
# The compact outline is the specification's, at 60% starting utilization of the frozen synthesis
# (doc/plan.rst, Compact derivative), so it is an input here and this netlist's utilization is reported against it.
set die_width 165.24
set die_height 247.86
set margin 2.16
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.2f by %.2f um, starting utilization %.3f" \
  $cell_area $macro_area $die_width $die_height [expr {($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
routing_layers

set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]

# macro sizes and grid
set ram_width 16.72
set ram_height 84.0
set regfile_width 8.36
set regfile_height 28.0
set y_grid 2.16
set x_grid 0.054
set halo 2.16
proc snap {value grid origin} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}
}

# Each bank and the staging buffer keep the standard grade's pairs, mirrored about a 15.12 um channel that holds
# their port registers, and the northern banks face their address pins to the centre band.
set channel 15.12
set bank_pair [snap [expr {$ram_width + $channel}] $x_grid 0]
set bank_span [expr {$bank_pair + $ram_width}]
set staging_pair [snap [expr {$regfile_width + $channel}] $x_grid 0]
set staging_span [expr {$staging_pair + $regfile_width}]
proc place_pair {west east x y offset {flipped 0}} {
  set orientations [expr {$flipped ? {R180 MX} : {MY R0}}]
  place_macro -macro_name $west -location [list $x $y] -orientation [lindex $orientations 0]
  place_macro -macro_name $east -location [list [expr {$x + $offset}] $y] -orientation [lindex $orientations 1]
}

# strips and gaps, west to east
# The banks' outer edges carry no pins, so the two pairs stand apart by their halos alone. The ingress strip is
# cut to 7.56 um and the gap before the staging columns to 6.48 um, both under half full in the standard grade's
# placement, and the rest goes to the egress strip.
set ingress_strip 7.56
set bank_gap [expr {2 * $halo}]
set staging_gap 6.48
set egress_strip [expr {$core_right - $core_left - $ingress_strip - 2 * $bank_span - $bank_gap - $staging_gap - $staging_span}]
if {$egress_strip < 12} {
  error [format "the egress strip is %.2f um, under 12 um" $egress_strip]
}
set bank_step [snap [expr {$bank_span + $bank_gap}] $x_grid 0]

# sharer banks: 0 and 1 along the south edge, 2 and 3 along the north edge
set south_y $core_bottom
set north_y [expr {[snap [expr {$core_top - $ram_height - 1.08}] $y_grid $core_bottom] + 1.08}]
foreach bank {0 1 2 3} {
  set macros [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *u_bank*] {
    if {![regexp "g_bank\\\[$bank\\\]" [get_full_name $cell]]} continue
    get_full_name $cell
  }]]
  if {[llength $macros] != 2} {
    error "bank $bank has [llength $macros] macros"
  }
  set x [expr {$core_left + $ingress_strip + ($bank % 2) * $bank_step}]
  set y [expr {$bank < 2 ? $south_y : $north_y}]
  place_pair {*}$macros $x $y $bank_pair [expr {$bank >= 2}]
}

# staging buffer: lanes 0 to 4 in the western column and 5 to 9 in the eastern one, from the south, centred
set staging_x [snap [expr {$core_left + $ingress_strip + $bank_step + $bank_span + $staging_gap}] $x_grid 0]
set staging_y [snap [expr {($core_bottom + $core_top - 5 * $regfile_height) / 2}] $y_grid $core_bottom]
foreach lane {0 1 2 3 4} {
  set west [get_full_name [get_cells u_staging.g_lane\[$lane\].u_sram.u_macro]]
  set east [get_full_name [get_cells u_staging.g_lane\[[expr {$lane + 5}]\].u_sram.u_macro]]
  place_pair $west $east $staging_x [expr {$staging_y + $lane * 28.08}] $staging_pair
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts [format "strips: ingress %.2f um, bank gap %.2f um, staging gap %.2f um, egress %.2f um, centre band %.2f um" \
  $ingress_strip $bank_gap [expr {$staging_x - $core_left - $ingress_strip - $bank_step - $bank_span}] \
  [expr {$core_right - $staging_x - $staging_span}] [expr {$north_y - $south_y - $ram_height}]]
check_macros

# pins
# Every edge keeps the standard grade's pins in their order and at their 0.24 um pitch. Each edge's run moves as
# a whole so that its middle scales with the shorter edge, on the same tracks.
set track 0.048
set old_width 175.50
set old_height 263.25
set runs [dict create]
set pin_order [open views/wue_pins.csv]
foreach line [split [read $pin_order] \n] {
  if {$line eq "" || [string match #* $line] || [string match port,* $line]} {
    continue
  }
  dict lappend runs [lindex [split $line ,] 2] [split $line ,]
}
close $pin_order
set placed 0
dict for {edge pins} $runs {
  set first [lindex $pins 0 4]
  set last [lindex $pins end 4]
  set scale [expr {$edge eq "north" ? $die_width / $old_width : $die_height / $old_height}]
  set middle [expr {($first + $last) / 2}]
  set shift [expr {round(($middle * $scale - $middle) / $track) * $track}]
  foreach pin $pins {
    lassign $pin name direction pin_edge layer position x y
    switch $edge {
      west { set y [expr {$y + $shift}] }
      east { set x [expr {$die_width - ($old_width - $x)}]; set y [expr {$y + $shift}] }
      north { set x [expr {$x + $shift}]; set y [expr {$die_height - ($old_height - $y)}] }
      default { error "pin $name on edge $edge" }
    }
    set size [expr {$layer eq "M4" ? {0.084 0.024} : {0.024 0.084}}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
    incr placed
  }
  puts [format "pins: %s edge, %d pins from %.3f to %.3f um" $edge [llength $pins] [expr {$first + $shift}] \
    [expr {$last + $shift}]]
}
if {$placed != [llength [get_ports *]]} {
  error "the pin order places $placed of [llength [get_ports *]] ports"
}

# taps, with the rows cut back around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source flow/pdn.tcl

# scan flops in place of the plain ones, before placement sizes the rows
source flow/scan_swap.tcl
global_connect
check_supplies unplaced

hook floorplan
save_stage floorplan
