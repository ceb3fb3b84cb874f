# Routes the touched nets alone, in M2 to M4, on a copy of the patched layout in which every other net is special,
# so that the router treats its wires as fixed shapes and cannot move them. Only the touched nets' routes leave the
# copy.
source flow/common.tcl
source flow/corners.tcl
set eco_dir $build/eco_metal
read_def $eco_dir/patched.def

set block [ord::get_db_block]
set touched [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n]
set routed_nets 0
set shapes 0
set widened 0

# A net with a non-default rule (the clock tree's double spacing) keeps its spacing as a special net only if its
# wires are widened by the extra spacing on each side.
proc extra_spacing {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

foreach net [$block getNets] {
  if {[lsearch -exact $touched [$net getName]] >= 0 || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set items [odb::dbWireShapeItr]
  $items begin $wire
  set shape [odb::dbShape]
  while {[$items next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set layer [$shape getTechLayer]
      set extra [extra_spacing $net $layer]
      if {$extra} {
        incr widened
      }
      odb::dbSBox_create $special $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
        [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr routed_nets
}
puts "metal eco: $routed_nets nets held as $shapes special shapes, $widened widened by their rule's spacing"

set_routing_layers -signal M2-M4
global_route -congestion_report_file $eco_dir/congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $eco_dir/route_drc.rpt -verbose 1
write_def $eco_dir/routed.def
