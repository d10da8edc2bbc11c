source $::env(GCU_ROOT)/flow/views_corner.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)

# one corner a session, or the fast model gets the slow clock-to-output
read_cell_libraries $corner
read_macro_libraries
read_db $::env(VIEWS_DB)
read_corner_parasitics $views_dir/gcu_$corner.spef

# The model writer counts the clock port's driving cell into every arc, and each output's set_load
# a second time into its clock-to-output table, so the model is written from the functional
# constraints without either.
set file [open $::env(SDC_FUNC)]
set constraints [read $file]
close $file
regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} $constraints "" constraints
set model_sdc $views_dir/work/gcu_func_model.sdc
file mkdir [file dirname $model_sdc]
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built 1
read_constraints $model_sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name gcu_$corner -cell_name gcu $views_dir/gcu_$corner.lib
