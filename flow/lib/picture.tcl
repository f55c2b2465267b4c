set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_def $::env(FLOW_DIR)/6_detail.def

# Cells, macros and the TopMetal1 supply straps, without signal wires, 1200 pixels wide: below about 3 um a pixel the viewer leaves cells out.
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/Metal1" visible true
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    save_image -width 1200 $::env(FLOW_DIR)/placed.png
}
gui::show draw_picture false
