# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails and met4 straps, which are the block's power pins; met5 is the chip's.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}
