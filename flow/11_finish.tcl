# Fillers, final reports and the hand-off views

source flow/common.tcl

load_stage_corners 10_eco
setup_timing_propagated
add_shift_mode

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/11_finish_placement.rpt

set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $results/final.spef
read_spef $results/final.spef
report_stage 11_finish
report_clock_skew -digits 3 > $reports/11_finish_skew.rpt
report_clock_latency -digits 3 > $reports/11_finish_latency.rpt

write_db $results/11_finish.odb
write_def $results/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/final.v
