set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_LAYOUT)
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}

# PARASITICS
# Each rules file of the kit holds one corner, as model 0
define_process_corner -ext_model_index 0 $::env(VIEWS_RULES)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# Function mode, read once the clock tree's parasitics are in, so that the port budgets
# follow the measured clock arrival
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# TIMING MODEL
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name ivtc $::env(VIEWS_TIMING)
