set work $::env(CHECK_DIR)
file mkdir $work

define_corners ss ff
set libraries {}
foreach corner {ss ff} variable {LIBERTY_SS LIBERTY_FF} {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty -corner $corner $::env($variable)
  foreach library [get_libs *] {
    if {[get_name $library] ni $known} {
      dict set libraries $corner [get_name $library]
    }
  }
}

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# arcs of each model
# A corner whose model lacks an arc borrows the other model's in timing, so the arcs are compared here first.
set cells {}
foreach corner {ss ff} variable {LIBERTY_SS LIBERTY_FF} {
  set cell [lindex [get_lib_cells -quiet [dict get $libraries $corner]/wue] 0]
  if {$cell eq ""} {
    error "no cell wue in $::env($variable)"
  }
  dict set cells $corner $cell
  set arcs($corner) {}
  foreach set [$cell timing_arc_sets] {
    set from [$set from]
    set from [expr {$from eq "NULL" ? "" : [get_name $from]}]
    lappend arcs($corner) [list $from [get_name [$set to]] [$set role]]
  }
  set arcs($corner) [lsort -unique $arcs($corner)]
}
foreach {corner other} {ss ff ff ss} {
  foreach arc $arcs($corner) {
    if {$arc ni $arcs($other)} {
      fault "[lindex $arc 0] -> [lindex $arc 1] ([lindex $arc 2]) is in the $corner model alone"
    }
  }
}

set outputs {}
set inputs {}
foreach port [get_lib_pins -of_objects [dict get $cells ss]] {
  if {[$port is_pwr_gnd] || [$port is_bus] || [get_name $port] in {clk ring_clk}} {
    continue
  }
  if {[get_property $port direction] eq "output"} {
    lappend outputs [get_name $port]
  } else {
    lappend inputs [get_name $port]
  }
}
foreach corner {ss ff} {
  foreach port $outputs {
    if {[string match out_* $port] && [list clk $port "Reg Clk to Q"] ni $arcs($corner)} {
      fault "$port has no clock-to-output arc at $corner"
    }
  }
  foreach port $inputs {
    foreach role {setup hold} {
      if {[string match in_* $port] && [list clk $port $role] ni $arcs($corner)} {
        fault "$port has no $role check at $corner"
      }
    }
  }
}

# a top with one instance of the block and every port wired through
set widths {}
set directions {}
foreach port [get_lib_pins -of_objects [dict get $cells ss]] {
  if {[$port is_pwr_gnd] || [$port is_bus]} {
    continue
  }
  set name [get_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set width [expr {[dict exists $widths $bus] ? max($bit + 1, [dict get $widths $bus]) : $bit + 1}]
    dict set widths $bus $width
    dict set directions $bus $direction
  } else {
    dict set directions $name $direction
  }
}
set names [dict keys $directions]
set top [open $work/views_top.v w]
puts $top "module views_top ([join $names {, }]);"
foreach name $names {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  puts $top "  [dict get $directions $name] $range$name;"
}
puts $top "  wue u_wue ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $work/views_top.v
link_design views_top

# clocks at the block's pins, so that the model's own tree delays count
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
if {[llength [get_ports -quiet ring_clk]]} {
  create_clock -name ring_clk -period 4000 [get_ports ring_clk]
  set_clock_groups -asynchronous -group clk -group ring_clk
}
set_propagated_clock [all_clocks]
foreach name [concat $inputs $outputs] {
  set clock [expr {[string match ring_* $name] ? "ring_clk" : "clk"}]
  if {$name in $outputs} {
    set_output_delay 0 -clock $clock [get_ports $name]
  } else {
    set_input_delay 0 -clock $clock [get_ports $name]
  }
}
set_load 5 [all_outputs]
set_load 10 [get_ports -quiet -filter "direction == output" out_*]

# worst arrival at an output, or the check at an input of the block, in ps; empty where the model has no arc
proc arrival {port corner side} {
  set ends [find_timing_paths -to [get_ports $port] -corner $corner -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

proc check {port corner side} {
  set ends [find_timing_paths -to [get_pins u_wue/$port] -corner $corner -path_delay $side]
  if {![llength $ends] || ![[lindex $ends 0] is_check]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] margin]]
}

proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# clock to output, faster at the fast corner
set timed_outputs 0
foreach port $outputs {
  foreach corner {ss ff} {
    set late($port,$corner) [arrival $port $corner max]
    set early($port,$corner) [arrival $port $corner min]
  }
  if {$late($port,ss) eq "" || $late($port,ff) eq ""} {
    continue
  }
  incr timed_outputs
  if {[string match out_* $port] && $late($port,ff) >= $late($port,ss)} {
    fault "$port is no faster at ff ([ps $late($port,ff)] ps) than at ss ([ps $late($port,ss)] ps)"
  }
}

# setup and hold
set checked_inputs 0
foreach port $inputs {
  set complete 1
  foreach corner {ss ff} {
    set setup($port,$corner) [check $port $corner max]
    set hold($port,$corner) [check $port $corner min]
    if {$setup($port,$corner) eq "" || $hold($port,$corner) eq ""} {
      set complete 0
    }
  }
  incr checked_inputs $complete
}

puts "check-liberty: $timed_outputs of [llength $outputs] outputs have clock-to-output arcs,\
  $checked_inputs of [llength $inputs] inputs have setup and hold checks"
puts [format "%-16s %10s %10s %10s %10s" output "ss late" "ss early" "ff late" "ff early"]
foreach port {out_valid out_data[0] out_data[511] out_header[46] cpl_valid own_rsp_valid in_ready ring_out[0]} {
  if {$port in $outputs} {
    puts [format "%-16s %10s %10s %10s %10s" $port [ps $late($port,ss)] [ps $early($port,ss)] \
      [ps $late($port,ff)] [ps $early($port,ff)]]
  }
}
puts [format "%-16s %10s %10s %10s %10s" input "ss setup" "ss hold" "ff setup" "ff hold"]
foreach port {in_valid in_data[0] in_data[511] in_header[0] own_req_valid cpl_ready ack_data[0] out_credit[0]} {
  if {$port in $inputs} {
    puts [format "%-16s %10s %10s %10s %10s" $port [ps $setup($port,ss)] [ps $hold($port,ss)] \
      [ps $setup($port,ff)] [ps $hold($port,ff)]]
  }
}

# worst of each kind, scan outputs aside as they carry no data in function
foreach corner {ss ff} {
  set slowest {}
  foreach port $outputs {
    if {![string match scan_* $port] && $late($port,$corner) ne ""
        && ($slowest eq "" || $late($port,$corner) > $late($slowest,$corner))} {
      set slowest $port
    }
  }
  set longest_setup {}
  set longest_hold {}
  foreach port $inputs {
    if {$setup($port,$corner) ne "" && ($longest_setup eq "" || $setup($port,$corner) > $setup($longest_setup,$corner))} {
      set longest_setup $port
    }
    if {$hold($port,$corner) ne "" && ($longest_hold eq "" || $hold($port,$corner) > $hold($longest_hold,$corner))} {
      set longest_hold $port
    }
  }
  if {$slowest ne "" && $longest_setup ne "" && $longest_hold ne ""} {
    puts "check-liberty: $corner worst clock to output [ps $late($slowest,$corner)] ($slowest),\
      setup [ps $setup($longest_setup,$corner)] ($longest_setup), hold [ps $hold($longest_hold,$corner)] ($longest_hold)"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "check-liberty: $fault"
  }
  puts "check-liberty: FAIL, [llength $faults] faults"
  exit 1
}
puts "check-liberty: PASS"
