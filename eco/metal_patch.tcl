source flow/common.tcl
read_db $::env(ECO_START)/final.odb

# the start must be release 2.0's final layout
set eco_dir $build/eco_metal
file mkdir $eco_dir
write_def $eco_dir/start.def
set expected [lindex [split [string trim [exec grep {final/wue.def} eco/fast_start.sha256]]] 0]
set actual [lindex [exec sha256sum $eco_dir/start.def] 0]
if {$actual ne $expected} {
  error "metal eco: the start database gives DEF $actual, not release 2.0's $expected"
}
file delete $eco_dir/start.def

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the patch's connections, as the spare mapping wrote them
source $::env(ECO_PATCH)

# The touched nets lose their wires; every other wire stays as it is.
set touched [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# no cell came, went, moved or changed its master
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal eco: [llength [$block getInsts]] cells after the patch, [dict size $start_cells] before"
}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $start_cells [$inst getName]]} {
    error "metal eco: [$inst getName] changed from [dict get $start_cells [$inst getName]] to $now"
  }
}
puts "metal eco: patch made on [llength $touched] nets, no cell added, removed, resized or moved"
write_def $eco_dir/patched.def
