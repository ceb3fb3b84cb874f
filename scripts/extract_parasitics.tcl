set_thread_count $::env(THREADS)
foreach lef $::env(EXTRACT_LEF) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, so they take the kit's via resistances (its setRC.tcl
# gives them in kilohms), as sign-off's extraction does.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
write_db $::env(EXTRACT_DB)

# The platform's rules hold one model, which every corner takes.
define_process_corner -ext_model_index 0 signoff
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
