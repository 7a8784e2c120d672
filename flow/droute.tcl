# Detailed routing, fill and the final database

source flow/corners.tcl
read_db $::env(BUILD)/7_grt.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set reports $::env(BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/8_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $reports/8_antennas.rpt

global_connect

write_db $::env(BUILD)/8_final.odb
write_def $::env(BUILD)/8_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*} $::env(BUILD)/8_final.v
