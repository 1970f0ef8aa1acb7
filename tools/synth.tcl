# Synthesis of the block at the slow corner

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# Libraries: the slow corner first, since it sets the units, and the SRAM last
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEF)

read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)

# Design rules
# Registers pair by name with the RTL, so the sign-off rtl check can follow
# them even where they are constant or equal from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules, so cells keep their unit's path and no register is
# shared across two units.
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Root clock gates and scan muxes stay as instantiated; the twin gate's
# enable is tied high and would otherwise be swept.
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -stages $results/1_synth_stages

write_netlist -flat -paths $results/1_synth.v

report_results > $reports/1_synth_results.rpt
report_cell_usage -flat > $reports/1_synth_cells.rpt
report_design_area > $reports/1_synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/1_synth_checks.rpt
report_wns > $reports/1_synth_wns.rpt
report_tns >> $reports/1_synth_wns.rpt
write_register_record -flat $reports/1_synth_registers.tsv
