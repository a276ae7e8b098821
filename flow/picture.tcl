# Picture of the bank

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x28} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# signal wires only where asked, for a routed layout
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]

# cells, macros and pins, without the supply straps
set resolution 0.08
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  $::env(PICTURE_OUT)
