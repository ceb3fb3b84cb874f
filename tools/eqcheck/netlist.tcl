source flow/common.tcl
source flow/platform.tcl
read_db $build/$::env(EQ_STAGE).odb

# scan outputs, which the reference lacks
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out\[*} [$port getName]]} {
    # the layout keeps the net between a port and its buffer from repairs; this copy is never saved
    set net [$port getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQ_NETLIST)
