set out $env(SYNTH_OUT)

# LIBRARIES
set_thread_count $env(SYNTH_THREADS)
read_liberty $env(SYNTH_CELL_LIB)
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef {*}$env(SYNTH_LEFS)

# Probe and low-power cells belong to other flows; scan flops come in with the chains.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__macro_sparecell sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}

# DESIGN
set parameters {}
if {$env(SYNTH_BANDS) ne ""} {
    lappend parameters -parameter BANDS=$env(SYNTH_BANDS)
}
read_rtl -top ivtc {*}$parameters {*}$env(SYNTH_RTL)
set_reset_inputs {core_rst_n ring_rst_n}

# Registers keep their names and are never merged, so that the netlist pairs with the RTL
# register by register and the sign-off check of the RTL can follow it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every clock gate is written in the RTL behind the clock-gate wrapper, so synthesis infers none

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The wrappers' gates stay as written, one for each memory clock pin and metric bank
set_dont_touch [get_cells *.u_cell]

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types -violators > $out/limits.txt
write_register_record $out/registers.tsv

# NETLIST
write_netlist $out/ivtc.gates.v
file delete -force $out/hints
write_hints $out/hints
