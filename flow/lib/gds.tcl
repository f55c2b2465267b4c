source [file dirname [info script]]/common.tcl
set final [report_file final]
read_db $final/$design_top.odb

# GDS
# The kit's layouts of the cells and the SRAM are copied in unchanged. The SRAM's library holds
# bit-cell parts that have no layout of their own.
set cell_layouts [list $platform/gds/sg13g2_stdcell.gds $platform/gds/$sram_master.gds]
set empty_parts {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
write_layout_gds $platform/sg13g2.lyt $cell_layouts $empty_parts $final/$design_top.gds
