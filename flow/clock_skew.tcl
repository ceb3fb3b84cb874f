# useful skew on launch-bound registers and macros
# A register or macro whose worst path out of it misses the setup margin, while the paths into it have room, is
# clocked one level earlier: its clock pin moves from its leaf net to the net that drives the leaf buffer. A macro
# is the only load of its own gate, so the gate's clock pin moves instead. A pin never moves onto a gate's output,
# which would put it ahead of its siblings' leaf buffers. Each move is timed at once and taken back unless the
# paths out of the cell gain and the block's worst slack does not fall.
set skew_margin 60
set skew_limit 48
set skew_moves {}
set skew_kept_back 0
set left_nets {}

proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return ""
}

proc is_cell {inst pattern} {
  expr {$inst ne "" && [string match $pattern [[$inst getMaster] getName]]}
}

# the clock pin that moves for a cell, and the net one level up, or nothing
proc skew_move_of {clock_term} {
  set term $clock_term
  set driver [clock_driver [$term getNet]]
  if {[is_cell $driver ICG*] && [llength [[[$driver findITerm GCLK] getNet] getITerms]] == 2} {
    set term [$driver findITerm CLK]
    set driver [clock_driver [$term getNet]]
  }
  if {![is_cell $driver BUF*]} {
    return {}
  }
  set parent [[input_term $driver] getNet]
  if {![is_cell [clock_driver $parent] BUF*]} {
    return {}
  }
  list $term $parent
}

proc worst_slack_of {pins} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Port registers keep their place in the tree, since sign-off holds them to the mean arrival. The scan outputs
# count too, because functional mode times them.
set port_registers {}
set data_inputs [get_ports -filter "direction == input" {in_* own_* cpl_* out_* ack_* ring_in*}]
set data_outputs [get_ports -filter "direction == output" {in_* own_* cpl_* out_* ack_* ring_out* scan_out*}]
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

# candidates: each scan flop with its output and data pins, and each macro with its read data and other inputs
set candidates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  set name [get_full_name $cell]
  if {![dict exists $port_registers $name]} {
    lappend candidates $cell [get_pins $name/QN] [get_pins $name/D] CLK
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set name [get_full_name $cell]
  set outputs [get_pins -filter "direction == output" $name/*]
  set inputs [lmap pin [get_pins -filter "direction == input" $name/*] {
    if {[sta::is_clock $pin]} continue
    set pin
  }]
  foreach pin [get_pins -filter "direction == input" $name/*] {
    if {[sta::is_clock $pin]} {
      lappend candidates $cell $outputs $inputs [get_property $pin lib_pin_name]
    }
  }
}

foreach round {1 2} {
  estimate_parasitics -placement
  set chosen {}
  foreach {cell outputs inputs clock_pin} $candidates {
    set out_slack [worst_slack_of $outputs]
    if {$out_slack eq "INF" || $out_slack >= $skew_margin} {
      continue
    }
    set in_slack [worst_slack_of $inputs]
    if {$in_slack eq "INF" || $in_slack < 2 * $skew_margin} {
      continue
    }
    lappend chosen [list $out_slack $cell $outputs $clock_pin $in_slack]
  }
  foreach choice [lsort -real -index 0 $chosen] {
    if {[llength $skew_moves] >= $skew_limit} {
      break
    }
    lassign $choice out_slack cell outputs clock_pin in_slack
    set move [skew_move_of [[sta::sta_to_db_inst $cell] findITerm $clock_pin]]
    if {![llength $move]} {
      continue
    }
    lassign $move term parent
    set before_net [$term getNet]
    set before_worst [worst_slack -max]
    set before_out [worst_slack_of $outputs]
    $term disconnect
    $term connect $parent
    estimate_parasitics -placement
    set after_out [worst_slack_of $outputs]
    set after_worst [worst_slack -max]
    if {$after_out <= $before_out || $after_worst < $before_worst} {
      $term disconnect
      $term connect $before_net
      estimate_parasitics -placement
      incr skew_kept_back
      continue
    }
    lappend left_nets $before_net
    lappend skew_moves [format "%s/%s round %d: out %.1f to %.1f ps, in %.1f ps, %s now on %s" [get_full_name $cell] \
      $clock_pin $round $before_out $after_out $in_slack [[$term getInst] getName] [$parent getName]]
  }
}

# A leaf buffer whose loads have all moved up drives nothing, so it goes with its net.
set emptied 0
foreach net [lsort -unique $left_nets] {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [clock_driver $net]
  if {[is_cell $driver BUF*]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "useful skew: [llength $skew_moves] clock pin moves kept, $skew_kept_back taken back, $emptied emptied leaf buffers removed"
foreach move $skew_moves {
  puts "useful skew: $move"
}
