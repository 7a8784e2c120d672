# Fill and reports of the routed ECO

source flow/corners.tcl
read_db $::env(BUILD)/9_eco_route.odb
set reports $::env(BUILD)/reports
source flow/eco_common.tcl
check_antennas -report_file $reports/9_eco_antennas.rpt

fill_block

write_db $::env(BUILD)/9_eco.odb
write_def $::env(BUILD)/9_eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*} $::env(BUILD)/9_eco.v

# Timing
# Parasitics come before the constraints, whose port delays refer to a
# register chosen by its clock arrival when the SDC is read.
read_extracted $::env(BUILD)/9_eco.odb $::env(BUILD)/9_eco.spef $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
report_eco ECO 9_eco routed

# Closing round
# Vt swaps only, on the extraction just made, so that no wire moves and the
# round reads what sign-off reads. Allowed are the cells that the flow uses.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* DFFASRHQN* DFFL* SDFL* DHL* DLL*}
proc flow_allowed {name} {
  foreach pattern $::flow_dont_use { if {[string match $pattern $name]} { return 0 } }
  return 1
}
if {[close_by_vt_swap ECO flow_allowed 10.0 5.0 0.32 $reports/9_eco_closing.rpt]} {
  write_db $::env(BUILD)/9_eco.odb
  write_def $::env(BUILD)/9_eco.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*} $::env(BUILD)/9_eco.v
}
report_eco ECO 9_eco after
