# Layout picture of a level's DEF, for the README
# env: DEF, PNG, RESOLUTION (um per pixel), EXTRA_LEFS (space-separated)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF)

# supplies and the upper straps hide the cells and signal wires
set options {}
foreach item {Nets/Power Nets/Ground Layers/M8 Layers/M9} {
  lappend options -display_option [list $item false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PNG)
