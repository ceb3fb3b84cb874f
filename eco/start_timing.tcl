source flow/common.tcl
source flow/corners.tcl
read_db $::env(ECO_START)/final.odb
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer M5
read_spef $::env(ECO_START)/final/wue.spef

# arrival, required time and slack of every signal pin of the logic, worst over the scenes, in ps
set table [open $::env(ECO_TIMING) w]
puts $table "pin\tarrival\trequired\tslack"
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} continue
    set name "[$inst getName]/[[$term getMTerm] getName]"
    set pin [get_pins $name]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} continue
    puts $table [format "%s\t%.1f\t%.1f\t%.1f" $name [get_property $pin arrival_max] [get_property $pin required_max] $slack]
    incr pins
  }
}
close $table
puts "start-timing: $pins pins written to $::env(ECO_TIMING)"
