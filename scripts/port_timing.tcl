set sdc $::env(PORT_TIMING_SDC)

# Hand-off constraints must read without the sign-off installation, so any source command or call of its helper
# fails them before timing starts.
if {[info exists ::env(PORT_TIMING_PLAIN)]} {
  set file [open $sdc]
  set number 0
  set outside_calls {}
  while {[gets $file line] >= 0} {
    incr number
    regsub {#.*} $line {} line
    if {[regexp {(?:^|[[;])\s*source\s+(\S+)} $line -> sourced]} {
      lappend outside_calls "$sdc line $number sources $sourced, which a session without the sign-off installation\
        cannot read"
    }
    foreach helper [regexp -all -inline {\m(?:at_mean_arrival|mean_clock_arrival)\M} $line] {
      lappend outside_calls "$sdc line $number calls $helper, a procedure of the sign-off installation"
    }
  }
  close $file
  if {[llength $outside_calls]} {
    foreach text $outside_calls {
      puts "port-timing: $text"
    }
    puts "port-timing: FAIL, [llength $outside_calls] faults"
    exit 1
  }
}

sta::set_thread_count $::env(THREADS)
set table [open $::env(PORT_TIMING) w]
proc ps {seconds} {
  format %.4f [expr {1e12 * $seconds}]
}

# layout or netlist, libraries and parasitics
set netlist [info exists ::env(PORT_TIMING_NETLIST)]
if {!$netlist} {
  foreach lef $::env(PORT_TIMING_LEF) {
    read_lef $lef
  }
}
foreach liberty $::env(PORT_TIMING_LIBERTY) {
  read_liberty $liberty
}
if {$netlist} {
  read_verilog $::env(PORT_TIMING_NETLIST)
  link_design $::env(PORT_TIMING_TOP)
} else {
  read_def $::env(PORT_TIMING_DEF)
}
read_spef $::env(PORT_TIMING_SPEF)

# constraints of the routed design, timed as sign-off times them
# Hand-off constraints get no flag from the flow, since a top sets none, so they must propagate the clocks
# themselves.
if {![info exists ::env(PORT_TIMING_PLAIN)]} {
  set ::clock_tree_built 1
}
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst path of every endpoint in each path group, and the arrival at each output
set slacks {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set start [get_full_name [get_property $end startpoint]]
    set slack [ps [$end slack]]
    set key [list $side $name $start]
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
    puts $table [join [list slack $side [$end check_role] [$pin is_top_level_port] $slack $name $start] \t]
    if {[$pin is_top_level_port]} {
      puts $table [join [list output $name $side [$end check_role] $slack [ps [$end data_arrival_time]] \
        [get_name [$end target_clk]]] \t]
    }
  }
}

# Each input's own worst slack, over every path from it, is the slack at the port itself. Its arrival there is the
# input delay after the reference pin, ahead of the driving cell.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set input_slacks {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || [dict exists $clock_ports $name]} {
    continue
  }
  set vertex [lindex [[sta::get_port_pin_error port $name] vertices] 0]
  foreach side {max min} {
    set slack [expr {min([get_property $port slack_${side}_rise], [get_property $port slack_${side}_fall])}]
    if {$slack > 1e20} {
      continue
    }
    set path [sta::vertex_worst_arrival_path $vertex $side]
    dict set input_slacks [list $name $side] [ps [sta::time_ui_sta $slack]]
    puts $table [join [list input $name $side [ps [sta::time_ui_sta $slack]] [ps [$path arrival]]] \t]
  }
}

# the same endpoints, starts and slacks as sign-off's table, where one is given
set agreement_ps 1.0
set faults {}
if {[info exists ::env(SIGNOFF_TABLE)]} {
  set compared 0
  set largest 0.0
  set where ""
  set largest_port 0.0
  set where_port ""
  set listed {}
  set listed_ends {}
  set ends {}
  dict for {key slack} $slacks {
    dict lappend ends [lrange $key 0 1] $slack
  }

  # Two starts with the same slack at one endpoint are a tie, which either session may break its own way.
  proc tied {slack others} {
    foreach other $others {
      if {abs($other - $slack) <= $::agreement_ps} {
        return 1
      }
    }
    return 0
  }

  set source [open $::env(SIGNOFF_TABLE)]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - side role top slack end start
    set key [list $side $end $start]
    dict set listed $key 1
    set slack [expr {1000.0 * $slack}]
    dict lappend listed_ends [list $side $end] $slack
    if {![dict exists $slacks $key]} {
      if {![dict exists $ends [list $side $end]] || ![tied $slack [dict get $ends [list $side $end]]]} {
        lappend faults "sign-off's $side path to $end from $start is not in this session"
      }
      continue
    }
    incr compared
    set difference [expr {[dict get $slacks $key] - $slack}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set where "$side $end"
    }
    if {($top || [string first / $start] < 0) && abs($difference) > abs($largest_port)} {
      set largest_port $difference
      set where_port "$side $end from $start"
    }
    if {abs($difference) > $agreement_ps} {
      lappend faults [format "%s slack at %s from %s: sign-off %.3f ps, this session %.3f ps" $side $end $start $slack \
        [dict get $slacks $key]]
    }
  }
  close $source
  dict for {key slack} $slacks {
    set end [lrange $key 0 1]
    if {![dict exists $listed $key]
        && (![dict exists $listed_ends $end] || ![tied $slack [dict get $listed_ends $end]])} {
      lappend faults "the [lindex $key 0] path to [lindex $key 1] from [lindex $key 2] is not in sign-off's table"
    }
  }
  if {!$compared} {
    lappend faults "$::env(SIGNOFF_TABLE) has no slacks"
  }
  puts [format "port-timing: %d slacks compared with sign-off's, largest difference %.4f ps (%s), %.1f ps allowed" \
    $compared $largest $where $agreement_ps]
  puts [format "port-timing: largest difference on a path to or from a port %.4f ps (%s)" $largest_port $where_port]
}

# each input's own slack, over every path from it, against another table of the same layout and corner
if {[info exists ::env(PORT_TIMING_REFERENCE)]} {
  set compared 0
  set largest 0.0
  set where ""
  set listed {}
  set source [open $::env(PORT_TIMING_REFERENCE)]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "input"} {
      continue
    }
    lassign $fields - name side slack
    set key [list $name $side]
    dict set listed $key 1
    if {![dict exists $input_slacks $key]} {
      lappend faults "$name has a $side slack in $::env(PORT_TIMING_REFERENCE) and none in this session"
      continue
    }
    incr compared
    set difference [expr {[dict get $input_slacks $key] - $slack}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set where "$side $name"
    }
    if {abs($difference) > $agreement_ps} {
      lappend faults [format "%s slack at input %s: reference %.3f ps, this session %.3f ps" $side $name $slack \
        [dict get $input_slacks $key]]
    }
  }
  close $source
  dict for {key slack} $input_slacks {
    if {![dict exists $listed $key]} {
      lappend faults "[lindex $key 0] has a [lindex $key 1] slack in this session and none in\
        $::env(PORT_TIMING_REFERENCE)"
    }
  }
  if {!$compared} {
    lappend faults "$::env(PORT_TIMING_REFERENCE) has no input slacks"
  }
  puts [format "port-timing: %d input slacks compared with %s, largest difference %.4f ps (%s), %.1f ps allowed" \
    $compared [file tail $::env(PORT_TIMING_REFERENCE)] $largest $where $agreement_ps]
}
close $table
if {[llength $faults]} {
  foreach text [lrange $faults 0 29] {
    puts "port-timing: $text"
  }
  if {[llength $faults] > 30} {
    puts "port-timing: and [expr {[llength $faults] - 30}] more"
  }
  puts "port-timing: FAIL, [llength $faults] faults"
  exit 1
}
puts "port-timing: PASS"
