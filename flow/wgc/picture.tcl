# Layout picture of a stage's DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh covers the whole core; cells and macros show better without it.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.25 $::env(PICTURE_PNG)
