# Picture of the placed layout, from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(RESULTS_DIR)/5_resize.def

# Cells are too small to draw at this scale, so the placement density
# stands in for them.
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(REPORTS_DIR)/5_resize.png
