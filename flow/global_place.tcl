source flow/common.tcl
source flow/platform.tcl
read_db $build/floorplan.odb
routing_layers
read_constraints $::func_sdc

global_placement -timing_driven -density 0.60
source flow/scan_stitch.tcl

# a buffer at each port, the scan ports included now that they have loads
buffer_ports
global_connect

# Each port keeps that buffer beside its pin. Later repairs may not touch the net between a port and its buffer:
# left free, setup repair once took in_header[5]'s buffer out for a pair of inverters 51 um inside, so that the
# port drove 6.1 fF of bare wire, which the timing model's lumped pin capacitance does not time as the layout does.
set kept_port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
    incr kept_port_nets
  }
}
puts "global_place: $kept_port_nets port nets kept between their ports and their buffers"

if {$new_layout} {
  source flow/spare_cells.tcl
  global_connect
}
check_supplies unplaced
check_constraints

hook global_place
save_stage global_place
