source flow/common.tcl
set view $::env(WUE_VIEW)
set views $build/views
file mkdir $views

read_db $build/final.odb

# The writer's first line is a comment that names its own build, so it is replaced by a note of where the view
# comes from. A first line that is no comment stops the step rather than be dropped.
proc replace_stamp {path note} {
  set file [open $path]
  set text [read $file]
  close $file
  set end [string first \n $text]
  set first [string range $text 0 $end-1]
  if {![regexp {^(#.*|/\*.*\*/)$} $first]} {
    error "$path does not begin with a comment line"
  }
  set file [open $path w]
  puts -nonewline $file "$note\n[string range $text $end+1 end]"
  close $file
}

# abstract
# The supply straps on M8 join the M9 straps as pins, and both leave the special wiring of this session, so that
# M1 to M7 are blocked whole and M8 and M9 hold pins alone. A blockage over the straps would hide them from the
# top's grid.
if {$view eq "abstract"} {
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [[$box getTechLayer] getName]
          if {$layers eq "M8"} {
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
        if {"M8" in $layers || "M9" in $layers} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/wue.lef
  replace_stamp $views/wue.lef "# abstract of wue, written by make views from the routed layout"
  exit
}

# timing model at one corner
# Each corner is written in a session of its own. With both loaded, the fast model would take the slow
# clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {ss SS ff FF} $view]
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# The platform's extraction rules hold one model, so one SPEF serves both corners.
read_spef $build/final/wue.spef

# The functional constraints are read without set_driving_cell, because a timing model can count the clock port's
# driving cell into every arc.
set ::clock_tree_built 1
read_constraints $build/model/func.sdc
hook views

write_timing_model -library_name wue_$view -cell_name wue $views/wue_$view.lib
set corner_name [dict get {ss slow ff fast} $view]
replace_stamp $views/wue_$view.lib "/* timing model of wue at the $corner_name corner, written by make views from the routed layout */"
