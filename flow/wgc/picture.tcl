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

# Supply wiring
# The mesh covers the whole core, and the display controls can't hide it without a
# window, so this session drops its wires and its M9 pin shapes before drawing.
# Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -resolution 0.25 $::env(PICTURE_PNG)
