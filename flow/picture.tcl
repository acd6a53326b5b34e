# Picture of the placed vpc_top

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Draw cells, SRAMs, pins and regions without the power grid
# With PICTURE_AREA (x0 y0 x1 y1 in um) draw only that part, with the power
# grid and without the signal wires.
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -width 800 -area $::env(PICTURE_AREA) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V6 false} -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    $::env(PICTURE_PNG)
} else {
  save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    $::env(PICTURE_PNG)
}
