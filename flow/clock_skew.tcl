# useful skew on launch-bound registers and macros
# A register or macro whose worst path out of it misses the setup margin, while the paths into it have room, is
# clocked one level earlier: its clock pin moves from its leaf net to the net that drives the leaf buffer, about
# one buffer delay sooner. Each one moves at most twice, and only while the room on its inputs stays above the
# margin after the move.
set skew_margin 60
set skew_step 25
set skew_moves {}
set last_moves {}

proc leaf_parent {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        return ""
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          return [$input getNet]
        }
      }
    }
  }
  return ""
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

# Port registers keep their place in the tree, since sign-off holds them to the mean arrival.
set port_registers {}
set data_inputs [get_ports -filter "direction == input" {in_* own_* cpl_* out_* ack_* ring_in*}]
set data_outputs [get_ports -filter "direction == output" {in_* own_* cpl_* out_* ack_* ring_out*}]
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

# A move that left the paths out of the cell no better is taken back, and that cell is not moved again.
set kept_back {}
foreach round {1 2 3} {
  estimate_parasitics -placement
  foreach {name move} $last_moves {
    lassign $move term net before outputs
    if {[worst_slack_of $outputs] <= $before} {
      $term disconnect
      $term connect $net
      dict set kept_back $name 1
    }
  }
  if {[dict size $kept_back]} {
    estimate_parasitics -placement
  }
  if {$round == 3} {
    break
  }
  set last_moves {}
  set moved 0
  foreach {cell outputs inputs clock_pin} $candidates {
    if {[dict exists $kept_back [get_full_name $cell]/$clock_pin]} {
      continue
    }
    set out_slack [worst_slack_of $outputs]
    if {$out_slack eq "INF" || $out_slack >= $skew_margin} {
      continue
    }
    set in_slack [worst_slack_of $inputs]
    if {$in_slack eq "INF" || $in_slack - $skew_step < $skew_margin} {
      continue
    }
    set clock_term [[sta::sta_to_db_inst $cell] findITerm $clock_pin]
    set parent [leaf_parent [$clock_term getNet]]
    if {$parent eq ""} {
      continue
    }
    dict set last_moves [get_full_name $cell]/$clock_pin [list $clock_term [$clock_term getNet] $out_slack $outputs]
    $clock_term disconnect
    $clock_term connect $parent
    lappend skew_moves [format "%s/%s round %d: out %.1f ps, in %.1f ps, now on %s" [get_full_name $cell] $clock_pin \
      $round $out_slack $in_slack [$parent getName]]
    incr moved
  }
}
puts "useful skew: [llength $skew_moves] clock pin moves, [dict size $kept_back] taken back"
foreach move $skew_moves {
  puts "useful skew: $move"
}
foreach name [dict keys $kept_back] {
  puts "useful skew: $name taken back, its paths out were no better"
}
