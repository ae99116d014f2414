set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
read_lef $views/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# signal routing over the cells; the supply straps and fill would cover them
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(PICTURE_PNG)
