set block [ord::get_db_block]
set chain_count [llength [lmap port [$block getBTerms] { if {![string match {scan_in\[*} [$port getName]]} continue; set port }]]
set chain_limit 400

# The clock port behind a register, through the clock gates and buffers on the way.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops by clock, in a serpentine through bands of eight rows
set band 2160
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $clock [list $row $along $inst]
}

# chains for each clock in proportion to its flops, with the core clock taking the lower port numbers
set clocks [lsort [dict keys $domains]]
set clocks [concat [lsearch -all -inline $clocks clk] [lsearch -all -inline -not $clocks clk]]
set chains_left $chain_count
set flops_left 0
dict for {clock flops} $domains {
  incr flops_left [llength $flops]
}
set port 0
foreach clock $clocks {
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set flops [lmap flop [lsort -integer -index 0 $flops] { lindex $flop 2 }]
  set chains [expr {max(1, round(double($chains_left) * [llength $flops] / $flops_left))}]
  if {$clock ne [lindex $clocks end]} {
    set chains [expr {min($chains, $chains_left - 1)}]
  } else {
    set chains $chains_left
  }
  set length [expr {int(ceil(double([llength $flops]) / $chains))}]
  if {$length > $chain_limit} {
    error "$clock has [llength $flops] flops, more than $chains chains of $chain_limit hold"
  }
  incr chains_left -$chains
  incr flops_left -[llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A chain must not end on a synchronizer's first stage, which would then drive a port.
    set last [llength $members]
    while {$last > 0 && [regexp {(^|\.)stage1(\\?\[\d+\\?\])?\$} [[lindex $members $last-1] getName]]} {
      incr last -1
    }
    if {$last == 0} {
      error "chain $port holds only first synchronizer stages"
    }
    set members [concat [lreplace $members $last-1 $last-1] [list [lindex $members $last-1]]]

    set input [$block findBTerm "scan_in\[$port\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $input connect $net
    }
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }
    set scan_output [$block findBTerm "scan_out\[$port\]"]
    $scan_output disconnect
    $scan_output connect $net
    puts "scan chain $port: $clock, [llength $members] flops"
    incr port
  }
}

# the ties and port buffers that held the scan outputs low in the netlist
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIELO|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set removed 1
  }
}
