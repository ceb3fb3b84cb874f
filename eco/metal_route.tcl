# Routes the touched nets alone, in M2 to M4, on a copy of the patched layout in which every other net is special,
# so that the router treats its wires as fixed shapes and cannot move them.
source flow/common.tcl
source flow/corners.tcl
set eco_dir $build/eco_metal
read_def $eco_dir/patched.def

set block [ord::get_db_block]
set touched [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n]
set routed_nets 0
set shapes 0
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
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr routed_nets
}
puts "metal eco: $routed_nets nets held as $shapes special shapes"

set_routing_layers -signal M2-M4
global_route -congestion_report_file $eco_dir/congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $eco_dir/route_drc.rpt -verbose 1
write_def $eco_dir/routed.def
