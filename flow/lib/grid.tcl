source [file dirname [info script]]/common.tcl
read_stage 2_scan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Metal1 rails, tied by stacked vias to the TopMetal1 straps that are the block's supply pins.
# Metal5 stays free for signals in the channels, where it is their only horizontal layer above Metal3.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_top_strap_width -pitch $grid_top_strap_pitch \
    -offset $grid_top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supplies run upright on Metal4; Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_master -halo $keepout_other
add_pdn_stripe -grid sram -layer Metal5 -width $grid_macro_strap_width -pitch $grid_macro_strap_pitch \
    -offset $grid_macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [report_file grid_$net.rpt]
}

write_stage 3_grid
