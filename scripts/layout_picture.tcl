# ------------------------------------------------------------------
# layout_picture.tcl  Picture of a layout from its DEF
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
if {[info exists ::env(PICTURE_WIDTH)]} {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} else {
    save_image -resolution 2.0 $::env(PICTURE_PNG)
}
exit
