foreach lef $::env(SLEW_LEF) {
  read_lef $lef
}
foreach liberty $::env(SLEW_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(SLEW_DEF)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_operating_conditions -analysis_type on_chip_variation

# cells of the start, by name
set start [dict create]
set names [open $::env(SLEW_START_NAMES)]
while {[gets $names name] >= 0} {
  dict set start $name 1
}
close $names
if {![dict size $start]} {
  error "slew-by-origin: no start cell names in $::env(SLEW_START_NAMES)"
}

# worst slew at a cell's input pin, for start cells and for the ECO's cells
set worst [dict create start {0 none} eco {0 none}]
set counted 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set origin [expr {[dict exists $start $name] ? "start" : "eco"}]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    incr counted
    if {$slew > [lindex [dict get $worst $origin] 0]} {
      dict set worst $origin [list $slew [get_full_name $pin]]
    }
  }
}
if {!$counted} {
  error "slew-by-origin: no input pin has a slew"
}
foreach origin {start eco} {
  lassign [dict get $worst $origin] slew pin
  puts [format "slew-by-origin: %s cells, worst input slew %.1f ps at %s" $origin $slew $pin]
}
