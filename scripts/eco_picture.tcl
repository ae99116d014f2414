# picture of ECO 2's area: the nets routed again, highlighted over the routed layout, from the
# ECO's final DEF and its patch record (make eco-picture, which runs it in OpenROAD's GUI mode
# offscreen, since selection needs the GUI)
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
read_lef $views/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

set record [open $::env(PICTURE_PATCH)]
set used {}
set nets {}
foreach line [split [read $record] \n] {
    if {[regexp {^used (\S+)} $line -> name]} { lappend used $name }
    if {[regexp {^rerouted (.+)$} $line -> name]} { lappend nets $name }
}
close $record
if {![llength $used] || ![llength $nets]} { error "eco_picture: no used spares or nets in $::env(PICTURE_PATCH)" }
foreach name $nets { select -type Net -name [string map {\\ ""} $name] -highlight 1 }
foreach name $used { select -type Inst -name $name -highlight 0 }

save_image -width 1600 -area {1550 150 2800 950} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(PICTURE_PNG)
