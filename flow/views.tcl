# Hand-off views of the routed block, one corner a session: with several
# corners loaded, the fast view would take the slow clock-to-output times.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name kanab_fec_$::env(CORNER) $::env(LIB_OUT)
puts "views: $::env(LIB_OUT)"

if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
  puts "views: $::env(LEF_OUT)"
}
