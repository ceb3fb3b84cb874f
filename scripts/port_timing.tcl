set_thread_count $::env(THREADS)
set table [open $::env(PORT_TIMING) w]
proc ps {seconds} {
  format %.4f [expr {1e12 * $seconds}]
}

# layout, libraries and parasitics
foreach lef $::env(PORT_TIMING_LEF) {
  read_lef $lef
}
foreach liberty $::env(PORT_TIMING_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(PORT_TIMING_DEF)
read_spef $::env(PORT_TIMING_SPEF)

# constraints of the routed design, timed as sign-off times them
set ::clock_tree_built 1
read_sdc $::env(PORT_TIMING_SDC)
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
  set listed {}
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
    if {![dict exists $slacks $key]} {
      lappend faults "sign-off's $side path to $end from $start is not in this session"
      continue
    }
    incr compared
    set difference [expr {[dict get $slacks $key] - $slack}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set where "$side $end"
    }
    if {abs($difference) > $agreement_ps} {
      lappend faults [format "%s slack at %s from %s: sign-off %.3f ps, this session %.3f ps" $side $end $start $slack \
        [dict get $slacks $key]]
    }
  }
  close $source
  dict for {key slack} $slacks {
    if {![dict exists $listed $key]} {
      lappend faults "the [lindex $key 0] path to [lindex $key 1] from [lindex $key 2] is not in sign-off's table"
    }
  }
  if {!$compared} {
    lappend faults "$::env(SIGNOFF_TABLE) has no slacks"
  }
  puts [format "port-timing: %d slacks compared with sign-off's, largest difference %.4f ps (%s), %.1f ps allowed" \
    $compared $largest $where $agreement_ps]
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
