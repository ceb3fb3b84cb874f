source flow/common.tcl
source flow/platform.tcl
read_verilog $build/synth/wue.v
link_design wue
read_constraints $::func_sdc
check_constraints

# outline
# The die and core were fixed at RTL freeze (doc/plan.rst, Outline), so they are inputs here and a later netlist
# cannot move them. The starting utilization is reported against them.
set die_width 175.50
set die_height 263.25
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

# macro sizes, and the grid that keeps their M4 pins on track and their edges on rows and sites
set ram_width 16.72
set ram_height 84.0
set regfile_width 8.36
set regfile_height 28.0
set y_grid 2.16
set x_grid 0.054
proc snap {value grid origin} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}
}

# The pins of both macro kinds lie on their west edge. The western macro of a pair is mirrored (MY) so that both
# face a shared channel, which holds that pair's port registers. The clock, enable and address pins of a bank
# macro lie at its north end, so the northern banks are also flipped (MX) to face those pins to the centre band.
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

# The width left beside two banks and the staging columns goes to the ingress strip, the gap between the banks,
# the gap to the staging columns and the egress strip, in that order from the west.
set spare [expr {$core_right - $core_left - 2 * $bank_span - $staging_span}]
if {$spare < 30} {
  error "the core is too narrow for the banks and the staging columns"
}
set ingress_strip [snap [expr {0.25 * $spare}] $x_grid 0]
set bank_step [snap [expr {$bank_span + 0.15 * $spare}] $x_grid 0]
set staging_step [snap [expr {$bank_span + 0.20 * $spare}] $x_grid 0]

# sharer banks: 0 and 1 along the south edge, 2 and 3 along the north edge
set south_y $core_bottom
# Flipped, a bank macro's pins meet the M4 tracks only 1.08 um off the 2.16 um grid, so the northern row sits there.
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
# The column pitch of 28.08 um is the macro height rounded up to the grid.
set staging_x [expr {$core_left + $ingress_strip + $bank_step + $staging_step}]
set staging_y [snap [expr {($core_bottom + $core_top - 5 * $regfile_height) / 2}] $y_grid $core_bottom]
foreach lane {0 1 2 3 4} {
  set west [get_full_name [get_cells u_staging.g_lane\[$lane\].u_sram.u_macro]]
  set east [get_full_name [get_cells u_staging.g_lane\[[expr {$lane + 5}]\].u_sram.u_macro]]
  place_pair $west $east $staging_x [expr {$staging_y + $lane * 28.08}] $staging_pair
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
set egress_strip [expr {$core_right - $staging_x - $staging_span}]
puts [format "strips: ingress %.2f um, egress %.2f um" $ingress_strip $egress_strip]
check_macros

# pins by edge
# Buses are kept in bit order. Home agent ports go west, fabric ports east, and clocks, resets, ring and scan north.
set inbound {in_valid in_ready in_header[*] in_byte_en[*] in_check[*] in_data[*]}
set ownership {own_req_valid own_req_ready own_req[*] own_rsp_valid own_rsp[*]}
set completion {cpl_valid cpl_ready cpl_data[*]}
set outbound {out_data[*] out_check[*] out_byte_en[*] out_header[*] out_dest_mask[*] out_valid out_credit[*]}
set acknowledgment {ack_data[*]}
set north {rst_n clk scan_en scan_in[*] scan_out[*] ring_rst_n ring_clk ring_in[*] ring_out[*]}
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}
if {$grade eq "fast"} {
  # The fast grade takes every pin where the standard grade's pin order puts it, so that it drops into the same
  # place in the hub. The pin placer would place the groups by this netlist's own connections.
  set pin_order [open views/wue_pins.csv]
  set placed 0
  foreach line [split [read $pin_order] \n] {
    if {$line eq "" || [string match #* $line] || [string match port,* $line]} {
      continue
    }
    lassign [split $line ,] name direction edge layer position x y
    set size [expr {$layer eq "M4" ? {0.084 0.024} : {0.024 0.084}}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
    incr placed
  }
  close $pin_order
  if {$placed != [llength [get_ports *]]} {
    error "the pin order places $placed of [llength [get_ports *]] ports"
  }
} else {
  set_io_pin_constraint -region left:* -group -order -pin_names [port_names $inbound]
  set_io_pin_constraint -region left:* -group -order -pin_names [port_names $ownership]
  set_io_pin_constraint -region left:* -group -order -pin_names [port_names $completion]
  set_io_pin_constraint -region right:* -group -order -pin_names [port_names $outbound]
  set_io_pin_constraint -region right:* -group -order -pin_names [port_names $acknowledgment]
  set_io_pin_constraint -region top:* -group -order -pin_names [port_names $north]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 5 -min_distance_in_tracks
}

# taps, with the rows cut back around the macros
set halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source flow/pdn.tcl

# scan flops in place of the plain ones, before placement sizes the rows
source flow/scan_swap.tcl
global_connect
check_supplies unplaced

hook floorplan
save_stage floorplan
