set_thread_count $::env(THREADS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)

read_db $::env(HANDOFF_DB)
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_spef $::env(HANDOFF_SPEF)

# The project's constraints, with the port budgets counted by the sign-off helper from the register nearest the
# mean clock arrival. write_sdc gives each port delay with that register's clock pin as its reference, so the
# file reads without the helper. Three digits keep the period at 941 ps rather than 940.9999.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE)
write_sdc -digits 3 $sdc

set file [open $sdc]
set text [read $file]
close $file
set references {}
set delay {-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
foreach {- clock pin} [regexp -all -inline -- $delay $text] {
  dict set references $clock $pin
}
if {![dict size $references]} {
  error "$sdc has no port delay with a reference pin"
}
set header [list "# constraints of wue in mode $mode at the $corner corner, written by make views from" \
  "# constraints/$mode.sdc, with each port delay counted from the clock pin of the register nearest the mean" \
  "# arrival of its clock at this corner:"]
dict for {clock pin} $references {
  lappend header [format "#   %s: %s, mean arrival %.1f ps" $clock $pin [mean_clock_arrival $clock]]
}
regsub {^(#[^\n]*\n)+} $text {} text
set file [open $sdc w]
puts -nonewline $file "[join $header \n]\n$text"
close $file
