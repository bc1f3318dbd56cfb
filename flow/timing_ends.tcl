# LAYOUT AND CONSTRAINTS
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# ENDPOINTS NEAR FAILING
set check $::env(TIMING_CHECK)
set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $::env(TIMING_MARGIN)]
set out [open $::env(TIMING_OUT) w]
puts $out "slack\tstart\tend\tstart_clock\tend_clock"
set count 0
foreach end $ends {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    puts $out [join [list [format %.3f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [expr {$start_clock eq "" ? "-" : [get_full_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_full_name $end_clock]}]] \t]
    incr count
}
close $out

puts "TIMING $check endpoints within $::env(TIMING_MARGIN) ns: $count"
report_worst_slack -$check -digits 3
if {$count > 0} {
    report_checks -path_delay $check -group_path_count $::env(TIMING_FULL) -endpoint_path_count 1 \
        -slack_max $::env(TIMING_MARGIN) -fields {slew cap fanout} -digits 3 > $::env(TIMING_PATHS)
}
