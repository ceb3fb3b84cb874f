set corner $::env(MODEL_CORNER)
set work $::env(CHECK_DIR)
file mkdir $work

set faults {}
proc fault {text} {
  lappend ::faults $text
}

proc ports_of {field} {
  set names {}
  foreach word $field {
    if {[string match pins:* $word]} {
      error "check-models: $word is inside the block, which the model's top does not have"
    }
    if {[string match ports:* $word]} {
      lappend names [string range $word 6 end]
    }
  }
  return $names
}

proc ps {ns} {
  expr {1000.0 * $ns}
}

# sign-off's timing table: its constraints as read and its ports
set table [open $::env(TIMING_TABLE)]
set clock_sources {}
set periods {}
set uncertainty {}
set port_delays {}
set drivers {}
set loads {}
set constant {}
set exceptions {}
set derates {}
set directions {}
set tied {}
set is_clock {}
set unread {}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    clock {
      lassign $fields - name period master
      dict set periods $name [ps $period]
      dict set clock_sources $name [lrange $fields 4 end]
    }
    port {
      lassign $fields - name direction is_tied is_constant clock_port
      dict set directions $name $direction
      if {$is_tied} {
        dict set tied $name 1
      }
      if {$clock_port} {
        dict set is_clock $name 1
      }
      if {[llength $fields] == 6 && $direction eq "input" && !$is_constant && !$clock_port} {
        dict set unread $name 1
      }
    }
    sdc {
      set command [lindex $fields 1]
      set words [lrange $fields 2 end]
      switch -- $command {
        set_clock_uncertainty {
          lassign $words side value clock
          dict set uncertainty $clock,[string trimleft $side -] [ps $value]
        }
        set_input_delay - set_output_delay {
          set value [ps [lindex $words 0]]
          set clock [string range [lindex [lindex $words [lsearch $words -clock]+1] 0] 7 end]
          set sides [expr {"-min" in $words ? "min" : ("-max" in $words ? "max" : "min max")}]
          foreach port [ports_of [lindex $words end]] {
            foreach side $sides {
              dict set port_delays $port $side [list $clock $value]
            }
          }
        }
        set_driving_cell {
          set options [lmap word [lrange $words 0 end-1] {expr {[string is double -strict $word] ? [ps $word] : $word}}]
          foreach port [ports_of [lindex $words end]] {
            dict set drivers $port $options
          }
        }
        set_load {
          foreach port [ports_of [lindex $words end]] {
            dict set loads $port [lindex $words end-1]
          }
        }
        set_case_analysis {
          foreach port [ports_of [lindex $words end]] {
            dict set constant $port [lindex $words 0]
          }
        }
        set_false_path - set_max_delay {
          lappend exceptions [linsert $words 0 $command]
        }
        set_timing_derate {
          if {![regexp {^[a-z_]+:} [lindex $words end]]} {
            lappend derates $words
          }
        }
      }
    }
  }
}
close $table
if {![dict size $periods] || ![dict size $directions]} {
  error "check-models: $::env(TIMING_TABLE) has no clocks or ports"
}

# the model
read_liberty $::env(MODEL_LIBERTY)
set cell [lindex [get_lib_cells -quiet */wue] 0]
if {$cell eq ""} {
  error "check-models: no cell wue in $::env(MODEL_LIBERTY)"
}
set model_ports {}
foreach port [get_lib_pins -of_objects $cell] {
  if {![$port is_bus] && ![$port is_pwr_gnd]} {
    dict set model_ports [get_name $port] [get_property $port direction]
  }
}
dict for {port direction} $directions {
  if {![dict exists $model_ports $port]} {
    fault "$port has no pin in the model"
  } elseif {[dict get $model_ports $port] ne $direction} {
    fault "$port is an [dict get $model_ports $port] in the model and an $direction in the layout"
  }
}
dict for {port direction} $model_ports {
  if {![dict exists $directions $port]} {
    fault "$port of the model is no port of the layout"
  }
}

set arcs {}
foreach set [$cell timing_arc_sets] {
  set from [$set from]
  set from [expr {$from eq "NULL" ? "" : [get_name $from]}]
  dict set arcs [get_name [$set to]] [$set role] $from 1
}
proc has_arc {port role clock} {
  dict exists $::arcs $port $role $clock
}

# the clock of each port, from its delays
proc port_clock {port} {
  if {![dict exists $::port_delays $port]} {
    return ""
  }
  lindex [dict values [dict get $::port_delays $port]] 0 0
}

# ports that have no arc, or only some, and why
set excused {}
proc excuse {port reason} {
  dict lappend ::excused $reason $port
}
set no_hold {}
set false_path {}
set uncompared {}
foreach words $exceptions {
  set command [lindex $words 0]
  set from [expr {[set at [lsearch $words -from]] >= 0 ? [ports_of [lindex $words $at+1]] : {}}]
  set to [expr {[set at [lsearch $words -to]] >= 0 ? [ports_of [lindex $words $at+1]] : {}}]
  if {$command eq "set_false_path" && "-hold" in $words} {
    foreach port $from {
      dict set no_hold $port 1
    }
  } elseif {$command eq "set_false_path" && "-setup" ni $words} {
    foreach port [concat $from $to] {
      dict set false_path $port 1
    }
  } elseif {$command eq "set_max_delay" && "-ignore_clock_latency" in $words} {
    foreach port $from {
      dict set uncompared [list $port setup] "bounded by set_max_delay -ignore_clock_latency, which a setup arc against\
        the clock pin cannot state"
    }
  }
}

set expected {}
dict for {port direction} $directions {
  if {[dict exists $is_clock $port]} {
    foreach role {width period} {
      if {![has_arc $port $role $port]} {
        fault "clock $port has no $role check on itself"
      }
    }
    excuse $port "clock port, timed by its own pulse width and period checks"
  } elseif {[dict exists $constant $port]} {
    excuse $port "no arc, set to [dict get $constant $port] by case analysis"
  } elseif {[dict exists $tied $port]} {
    excuse $port "no arc, driven by a tie cell"
  } elseif {[dict exists $unread $port]} {
    excuse $port "no arc, reaches no cell"
  } elseif {[dict exists $false_path $port]} {
    excuse $port "not compared, a false path in the constraints"
  } elseif {[set clock [port_clock $port]] eq ""} {
    fault "$port has no port delay in sign-off's constraints"
  } elseif {$direction eq "input"} {
    set roles {setup hold}
    if {[dict exists $no_hold $port]} {
      set roles setup
      excuse $port "setup alone, a false path for hold"
    }
    foreach role $roles {
      if {![has_arc $port $role $clock]} {
        fault "$port has no $role check against $clock"
      }
      lappend expected [list $port $role]
    }
  } else {
    if {![has_arc $port "Reg Clk to Q" $clock]} {
      fault "$port has no clock-to-output arc from $clock"
    }
    lappend expected [list $port late] [list $port early]
  }
}

# a top with the block alone, every port wired through
set widths {}
dict for {port direction} $directions {
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    dict set widths $bus [expr {[dict exists $widths $bus] ? max($bit + 1, [dict get $widths $bus]) : $bit + 1}]
    dict set bus_directions $bus $direction
  } else {
    dict set bus_directions $port $direction
  }
}
set top [open $work/models_top_$corner.v w]
puts $top "module models_top ([join [dict keys $bus_directions] {, }]);"
dict for {name direction} $bus_directions {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  puts $top "  $direction $range$name;"
}
puts $top "  wue u_wue ([join [lmap name [dict keys $bus_directions] {string cat .$name ($name)}] {, }]);"
puts $top "endmodule"
close $top
read_liberty $::env(DRIVER_LIBERTY)
read_verilog $work/models_top_$corner.v
link_design models_top

# sign-off's constraints at the block's pins
# Each figure below is counted from its port's own start arrival, so the wrapper's delays need not repeat sign-off's
# reference pin. The design-wide derates apply to the model's delay arcs, as they will in the top, and leave its
# setup and hold arcs as they are. Derates on library cells concern instances inside the block and stay out.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports [dict get $clock_sources $clock]]
  foreach side {setup hold} {
    if {[dict exists $uncertainty $clock,$side]} {
      set_clock_uncertainty -$side [dict get $uncertainty $clock,$side] [get_clocks $clock]
    }
  }
}
set_propagated_clock [all_clocks]
dict for {port options} $drivers {
  set_driving_cell {*}$options [get_ports $port]
}
dict for {port load} $loads {
  set_load -pin_load $load [get_ports $port]
}
dict for {port value} $constant {
  set_case_analysis $value [get_ports $port]
}
foreach words $derates {
  set_timing_derate {*}$words
}
dict for {port sides} $port_delays {
  dict for {side delay} $sides {
    lassign $delay clock value
    set command [expr {[dict get $directions $port] eq "input" ? "set_input_delay" : "set_output_delay"}]
    $command -$side -add_delay -clock $clock $value [get_ports $port]
  }
}
foreach words $exceptions {
  set arguments {}
  foreach word [lrange $words 1 end] {
    if {[regexp {^(pins|cells|nets|instances):} [lindex $word 0]]} {
      error "check-models: $word is inside the block, which the model's top does not have"
    }
    if {[string match ports:* [lindex $word 0]] || [string match clocks:* [lindex $word 0]]} {
      set kind [lindex [split [lindex $word 0] :] 0]
      set names [lmap object $word {string range $object [string first : $object]+1 end}]
      lappend arguments [get_$kind $names]
    } elseif {[string is double -strict $word]} {
      lappend arguments [ps $word]
    } else {
      lappend arguments $word
    }
  }
  [lindex $words 0] {*}$arguments
}

# Port figures, each against the clock pin: an input's setup and hold time from the start arrival at the port
# (its delay, ahead of the driving cell), and an output's late and early arrival from the clock edge.
proc figure {port kind slack start} {
  set clock [port_clock $port]
  switch -- $kind {
    setup {expr {[dict get $::periods $clock] - [dict get $::uncertainty $clock,setup] - $slack - $start}}
    hold {expr {$start - $slack - [dict get $::uncertainty $clock,hold]}}
    late - early {set start}
  }
}

# the layout's figures from a port timing table, one session at one corner
proc layout_figures {path} {
  set figures {}
  set source [open $path]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      input {
        lassign $fields - port side slack start
        if {![dict exists $::directions $port] || [port_clock $port] eq ""} {
          continue
        }
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        dict set figures [list $port $kind] [figure $port $kind $slack $start]
      }
      output {
        lassign $fields - port side role slack arrival clock
        if {![dict exists $::directions $port] || $clock ne [port_clock $port]} {
          continue
        }
        set kind [expr {$side eq "max" ? "late" : "early"}]
        set key [list $port $kind]
        if {![dict exists $figures $key] || ($kind eq "late" ? $arrival > [dict get $figures $key] \
            : $arrival < [dict get $figures $key])} {
          dict set figures $key $arrival
        }
      }
    }
  }
  close $source
  if {![dict size $figures]} {
    error "check-models: $path has no port timing"
  }
  return $figures
}
set reference [layout_figures $::env(REFERENCE_TIMING)]
set extracted [layout_figures $::env(EXTRACTION_TIMING)]

# the model's figure of the same port, through the wrapper
proc model_figure {port kind} {
  set side [expr {$kind in {setup late} ? "max" : "min"}]
  set target [expr {$kind in {setup hold} ? [get_pins u_wue/$port] : [get_ports $port]}]
  set end ""
  foreach path_end [find_timing_paths -to $target -path_delay $side] {
    if {$end eq "" || [$path_end slack] < [$end slack]} {
      set end $path_end
    }
  }
  if {$end eq ""} {
    return ""
  }
  set slack [expr {1e12 * [$end slack]}]
  if {$kind in {setup hold}} {
    set start [expr {1e12 * [[[$end path] start_path] arrival]}]
  } else {
    set start [expr {1e12 * [$end data_arrival_time]}]
  }
  figure $port $kind $slack $start
}

# Each port's own window. The model is written from the flow's extraction and stands in for sign-off's timing,
# so each of its figures must lie between that port's two layout figures, widened by 2 ps for the model's own
# error: the interpolation of its tables and the driving cell, which the wrapper drives into the model's lumped
# pin capacitance and the layout into the routed net. A window as wide as the largest shift of the corner would let
# a port whose extraction barely moves be off by that much.
set allowance 2.0

# The wrapper drives the ring clock into the model's lumped 10.57 fF pin, 21.5 ps against 18.9 ps into the routed
# net, so the model's ring clock comes about 2.6 ps late, and every port timed against the ring clock gets that much
# more: the ring ports and the ring clock's scan chain output, scan_out[47].
set ring_allowance [expr {$allowance + 2.6}]
set compared 0
set names {setup "setup" hold "hold" late "clock to output, late" early "clock to output, early"}
foreach item $expected {
  lassign $item port kind
  if {[dict exists $uncompared $item]} {
    dict lappend uncompared_by "[dict get $names $kind], [dict get $uncompared $item]" $port
    continue
  }
  foreach {table name} {reference "the layout's timing" extracted "the layout's timing with the flow's extraction"} {
    if {![dict exists [set $table] $item]} {
      fault "$port [dict get $names $kind] at $corner: $name has no path from or to the port"
    }
  }
}

# the largest figure of a kind, by its size, with the port it was found at
proc keep_largest {name kind port value} {
  upvar #0 $name largest
  if {![dict exists $largest $kind] || abs($value) > abs([lindex [dict get $largest $kind] 1])} {
    dict set largest $kind [list $port $value]
  }
}

set figures {}
set outside {}
set worst {}
set fidelity {}
set shift {}
foreach item $expected {
  lassign $item port kind
  if {[dict exists $uncompared $item] || ![dict exists $reference $item] || ![dict exists $extracted $item]} {
    continue
  }
  set label "$port [dict get $names $kind] at $corner"
  set model [model_figure $port $kind]
  if {$model eq ""} {
    fault "$label: the model has no path"
    continue
  }
  incr compared
  set layout [dict get $reference $item]
  set flow [dict get $extracted $item]
  set width [expr {[port_clock $port] eq "ring_clk" ? $ring_allowance : $allowance}]
  set low [expr {min($layout, $flow) - $width}]
  set high [expr {max($layout, $flow) + $width}]
  lappend figures [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $port $kind $layout $flow $model $low $high]
  if {$model < $low || $model > $high} {
    dict lappend outside $kind $port
    fault [format "%s: layout %.1f ps, flow's extraction %.1f ps, model %.1f ps, outside the window of %.1f to\
      %.1f ps" $label $layout $flow $model $low $high]
  }
  keep_largest worst $kind $port [expr {$model - $layout}]
  keep_largest fidelity $kind $port [expr {$model - $flow}]
  keep_largest shift $kind $port [expr {$flow - $layout}]
}
set listing [open $work/figures_$corner.tsv w]
puts $listing "port\tfigure\tlayout_ps\tflow_extraction_ps\tmodel_ps\twindow_low_ps\twindow_high_ps"
puts $listing [join $figures \n]
close $listing

# ranges of bus bits, for the lists
proc brief {ports} {
  set groups {}
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend groups $bus $bit
    } else {
      dict set groups $port {}
    }
  }
  set words {}
  dict for {name bits} $groups {
    if {![llength $bits]} {
      lappend words $name
      continue
    }
    set bits [lsort -integer -unique $bits]
    set start [lindex $bits 0]
    set previous $start
    foreach bit [concat [lrange $bits 1 end] {{}}] {
      if {$bit ne "" && $bit == $previous + 1} {
        set previous $bit
        continue
      }
      lappend words [expr {$start == $previous ? "$name\[$start\]" : "$name\[$previous:$start\]"}]
      set start $bit
      set previous $bit
    }
  }
  join $words ", "
}

puts "check-models: $corner model, $compared figures compared with the layout's timing at sign-off's parasitics,\
  each against its port's own window"
foreach kind {setup hold late early} {
  if {![dict exists $worst $kind]} {
    continue
  }
  lassign [dict get $worst $kind] port gap
  lassign [dict get $fidelity $kind] own_port own
  lassign [dict get $shift $kind] moved_port moved
  set count [expr {[dict exists $outside $kind] ? [llength [dict get $outside $kind]] : 0}]
  puts [format "check-models: %s, largest gap to the layout %.1f ps at %s, model against the flow's extraction %.1f ps\
    at %s, extraction against sign-off's %.1f ps at %s, %d outside" [dict get $names $kind] $gap $port $own $own_port \
    $moved $moved_port $count]
}
dict for {reason ports} $excused {
  puts "check-models: $reason: [brief $ports]"
}
if {[info exists uncompared_by]} {
  dict for {reason ports} $uncompared_by {
    puts "check-models: not compared, $reason: [brief $ports]"
  }
}

if {[llength $faults]} {
  foreach text [lrange $faults 0 29] {
    puts "check-models: $text"
  }
  if {[llength $faults] > 30} {
    puts "check-models: and [expr {[llength $faults] - 30}] more"
  }
  puts "check-models: FAIL, [llength $faults] faults"
  exit 1
}
puts "check-models: PASS"
