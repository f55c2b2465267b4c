source [file dirname [info script]]/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints

# START AREA
# Utilization counts the cells at the start of placement: scan flops in place of the plain ones
# and one tie cell for each tied pin, as the following steps make them.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set cell_area 0.0
set macro_area 0.0
set scan_added 0.0
set tie_added 0.0
foreach inst [[block_object] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set twin [$db findMaster [dict get $scan_twin $name]]
        set scan_added [expr {$scan_added + [master_area $twin] - $area}]
    }
    if {[string match sg13g2_tie* $name]} {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set loads [expr {[llength [[$term getNet] getITerms]] - 1}]
                set tie_added [expr {$tie_added + ($loads - 1) * $area}]
            }
        }
    }
}
set start_area [expr {$cell_area + $scan_added + $tie_added}]

# DIE
# Core less macros holds the start area at the set utilization, and the die keeps its aspect ratio.
# The core height is a whole number of rows; the width then follows from the area, in whole sites.
set free_area [expr {$start_area / $start_utilization}]
set target [expr {$free_area + $macro_area}]
set a [expr {1.0 / $aspect_ratio}]
set b [expr {-(2 * $core_margin_y + 2 * $core_margin_x / $aspect_ratio)}]
set c [expr {4 * $core_margin_x * $core_margin_y - $target}]
set exact_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set row_height [microns [[$db findMaster sg13g2_inv_1] getHeight]]
set site_width [microns [[$db findMaster sg13g2_fill_1] getWidth]]
set core_height [expr {round(($exact_width / $aspect_ratio - 2 * $core_margin_y) / $row_height) * $row_height}]
set full_width [expr {round(($target / $core_height + 2 * $core_margin_x) / $site_width) * $site_width}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
# Once the top has placed the block, its outline is held: the area then sets the utilization and
# no longer the die. The width that the area would give is reported beside it.
set sized_width $full_width
set sized_height $die_height
if {[info exists held_outline]} {
    lassign $held_outline full_width die_height
    set core_height [expr {$die_height - 2 * $core_margin_y}]
}
set die_width [expr {round($full_width * (1.0 - $east_cut_share) * 200) / 200.0}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Tracks on the cells' grid: 0.48 um across vertical layers, 0.42 um across horizontal ones.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

source $flow_root/flow/$block/floorplan.tcl
require_legal_macros

# Each tied pin gets its own tie cell next to it.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

set out [open [report_file floorplan.rpt] w]
foreach name {start_area cell_area scan_added tie_added macro_area sized_width sized_height full_width die_width die_height core_height} {
    puts $out "$name [format %.2f [set $name]]"
}
foreach {name value} [array get floorplan_figure] { puts $out "$name $value" }
close $out

write_stage 1_floorplan
