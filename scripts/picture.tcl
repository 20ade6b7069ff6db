set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# cells, macros, keep-outs and pins, without the supply mesh
set hidden {M1 M2 M3 M6 M7 M8 M9}
if {[info exists ::env(HIDDEN_LAYERS)]} {
  set hidden $::env(HIDDEN_LAYERS)
}
set options {}
foreach control [concat [lmap layer $hidden {string cat Layers/ $layer}] {Nets/Power Nets/Ground}] {
  lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $::env(PICTURE)
