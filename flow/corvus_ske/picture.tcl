read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, tiles and pins without the power grid, which would hide them.
save_image -width 1000 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_PNG)
