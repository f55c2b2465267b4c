# Global route at full capacity on a stage database, for scripts/overflow_map.py. Writes into
# OVERFLOW_DIR: full_congestion.rpt, segments.txt (write_global_route_segments), guides.txt,
# geometry.txt (gcell grid, tracks, macros, blockages, fences, rows, supply and macro obstructions
# on Metal2-Metal5 near channel B) and nets.txt (pins of every signal net, by instance and group).
# Inputs: OVERFLOW_DB (9_route.odb), FLOW_BLOCK, FLOW_DIR (scratch for the mended SRAM views).
source [file dirname [info script]]/../flow/lib/common.tcl

set database $::env(OVERFLOW_DB)
set out_dir $::env(OVERFLOW_DIR)
if {![file isfile $database]} { error "no database $database" }
file mkdir $out_dir
read_db $database
source $flow_root/flow/lib/backend.tcl
read_corners {slow fast}
read_built_constraints
set_routing_layers -signal $routing_layers -clock $routing_layers

# DETAILED WIRES OFF
set dropped 0
foreach net [[block_object] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
puts "detailed wires dropped: $dropped"

# GLOBAL ROUTE AT FULL CAPACITY
foreach layer {Metal2 Metal3 Metal4 Metal5} { set_global_routing_layer_adjustment $layer 0 }
set report $out_dir/full_congestion.rpt
file delete -force $report
global_route -allow_congestion -congestion_report_file $report
lassign [global_route_overflow $report] overflow edges
puts "full capacity overflow $overflow on $edges gcell edges"
write_global_route_segments $out_dir/segments.txt
write_guides $out_dir/guides.txt

# GEOMETRY
# Shapes are kept in a band of rows around channel B, across the whole width.
set band_low [dbu 1500.0]
set band_high [dbu 1900.0]
set block [block_object]
set out [open $out_dir/geometry.txt w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set grid [$block getGCellGrid]
puts $out "gcell_x [$grid getGridX]"
puts $out "gcell_y [$grid getGridY]"
foreach track_grid [$block getTrackGrids] {
    set layer [[$track_grid getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} continue
    if {[[$track_grid getTechLayer] getDirection] eq "HORIZONTAL"} {
        lassign [$track_grid getGridPatternY 0] origin count step
    } else {
        lassign [$track_grid getGridPatternX 0] origin count step
    }
    puts $out "tracks $layer [[$track_grid getTechLayer] getDirection] $origin $step $count"
}
proc in_band {y1 y2} {
    expr {$y2 >= $::band_low && $y1 <= $::band_high}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro [string map {\\ ""} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
    lassign [$inst getLocation] origin_x origin_y
    set height [$master getHeight]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        if {$layer ni {Metal2 Metal3 Metal4 Metal5}} continue
        set y1 [$obstruction yMin]
        set y2 [$obstruction yMax]
        if {$mirrored} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        set y1 [expr {$y1 + $origin_y}]
        set y2 [expr {$y2 + $origin_y}]
        if {![in_band $y1 $y2]} continue
        puts $out "obstruction macro $layer [expr {[$obstruction xMin] + $origin_x}] $y1 [expr {[$obstruction xMax] + $origin_x}] $y2"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![in_band [$sbox yMin] [$sbox yMax]]} continue
            if {[$sbox isVia]} {
                set shapes [$sbox getViaBoxes]
            } else {
                set shapes [list $sbox]
            }
            foreach shape $shapes {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni {Metal2 Metal3 Metal4 Metal5}} continue
                puts $out "obstruction supply $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![in_band [$box yMin] [$box yMax]]} continue
    puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "fence [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![in_band [$box yMin] [$box yMax]]} continue
    puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out

# NETS
# One line a net, then one a pin: instance, master and group, or the port with its side.
set out [open $out_dir/nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    puts $out "net [$net getName]"
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set group [$inst getGroup]
        set group_name [expr {$group eq "NULL" ? "-" : [$group getName]}]
        set direction [expr {[$term isOutputSignal] ? "out" : "in"}]
        puts $out "pin [string map {\\ ""} [$inst getName]] [[$term getMTerm] getName] [[$inst getMaster] getName] $group_name $direction"
    }
    foreach term [$net getBTerms] {
        puts $out "port [$term getName]"
    }
}
close $out
puts "overflow map inputs written to $out_dir"
