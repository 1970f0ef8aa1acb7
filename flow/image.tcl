# Picture of a layout, from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

# Cells are too small to draw at this scale, so the placement density
# stands in for them, with the clock nets over it.
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock true} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_FILE)
