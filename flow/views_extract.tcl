source $::env(GCU_ROOT)/flow/kit.tcl
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

# The technology LEF gives the cuts no resistance, so they are set here before extraction. These
# are the figures of the platform's setRC.tcl in ohms, with V9 taken as V8.
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}

# ASAP7's rules describe one process corner, so every corner's file holds the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/gcu_SS.spef
file copy -force $views_dir/gcu_SS.spef $views_dir/gcu_TT.spef
file copy -force $views_dir/gcu_SS.spef $views_dir/gcu_FF.spef
