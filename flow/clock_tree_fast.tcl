# fast grade's core clock tree (doc/plan.rst, Fast grade clock tree)
set block [ord::get_db_block]

# clock gates by query, with their parent gate and what each one clocks
proc gate_of_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  return ""
}
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[[$inst findITerm CLK] getNet] getName] eq "ring_clk"} {
    continue
  }
  lappend gates $inst
}
set parent [dict create]
set level [dict create]
foreach gate $gates {
  dict set parent [$gate getName] [gate_of_net [[$gate findITerm CLK] getNet]]
}
proc gate_level {gate} {
  set above [dict get $::parent [$gate getName]]
  expr {$above eq "" ? 1 : 1 + [gate_level $above]}
}
set deepest 0
foreach gate $gates {
  dict set level [$gate getName] [gate_level $gate]
  set deepest [expr {max($deepest, [dict get $level [$gate getName]])}]
}

# Each gate stands at the middle of its loads, the deepest level first, so that a parent is placed by where its
# children went. The clock then runs shared as far as each gate, and the wire behind a gate is a short one.
for {set depth $deepest} {$depth >= 1} {incr depth -1} {
  foreach gate $gates {
    if {[dict get $level [$gate getName]] != $depth} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      lassign [[$term getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
    if {$count} {
      $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}

# Every gate takes the SLVT cell of its size, about a fifth faster than LVT at the slow corner, and the other
# flavours are barred from the repairs (flow/platform.tcl).
foreach gate $gates {
  set master [[$gate getMaster] getName]
  regsub {_ASAP7_75t_[RLS]+$} $master _ASAP7_75t_SL fast_master
  if {$fast_master ne $master} {
    $gate swapMaster [[ord::get_db] findMaster $fast_master]
  }
}
detailed_placement
puts "clock tree: [llength $gates] gates on clk, [expr {$deepest}] levels deep, placed at the middle of their loads"

# The tree is built of SLVT buffers. A leaf cluster holds at most 32 clock pins within 30 um, so every cluster
# buffer drives one short, lightly loaded net and the leaf slew stays well inside the limit.
set clock_buffer BUFx12f_ASAP7_75t_SL
clock_tree_synthesis -buf_list [list $clock_buffer BUFx16f_ASAP7_75t_SL] -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_buffer $clock_buffer -sink_clustering_size 32 -sink_clustering_max_diameter 30 {*}$clock_tree_limits
