set sram [$db findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set core [[block_object] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# REGIONS BY UNIT
# Instance names as written, without the escapes of the netlist; the first pattern that matches wins.
# Each bank's interface, the gutter units, the report unit and the rest of channel B are fenced.
# Channel A takes the rest, unfenced.
set region_units {}
for {set bank 0} {$bank < 12} {incr bank} {
    dict set region_units bank_$bank [list "u_buffer.g_bank\[$bank\].*"]
}
dict set region_units gutter_s {u_mbist.*}
dict set region_units link_south {u_buffer.u_south_link.*}
dict set region_units link_north {u_buffer.u_north.u_link.*}
dict set region_units gutter_m {u_bch.*}
dict set region_units gutter_n {u_ring.*}
dict set region_units report {u_report.*}
dict set region_units channel_b {u_seq.* u_buffer.u_north.*}
dict set region_units channel_a {u_capture.* u_acq.* u_track.* u_cancel.* u_buffer.*}

proc region_of {name} {
    set plain [string map {\\ ""} $name]
    dict for {region patterns} $::region_units {
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $plain]} { return $region }
        }
    }
    return ""
}

set region_area {}
set region_members {}
foreach region [list {*}[dict keys $region_units] free] {
    dict set region_area $region 0.0
    dict set region_members $region {}
}
foreach inst [[block_object] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set region [region_of [$inst getName]]
    if {$region eq ""} { set region free }
    dict set region_area $region [expr {[dict get $region_area $region] + [master_area $master]}]
    dict lappend region_members $region $inst
}

# COLUMNS
# Columns 1-2 and 3-4 stand a gap apart, with the gutter between columns 2 and 3. The macros fill
# the narrow outline's core from edge to edge, so both outlines hold them in the same places.
set narrow_core_width [expr {$full_width * (1.0 - $narrow_cut_share) - 2 * $core_margin_x}]
set gutter_width [expr {floor(($narrow_core_width - 4 * $macro_width - 2 * $column_gap) / $site_width) * $site_width}]
if {$gutter_width < 2 * $keepout_other + 20} {
    error "the narrow outline leaves a gutter of [format %.1f $gutter_width] um"
}
set column_x [list \
    $core_left \
    [expr {$core_left + $macro_width + $column_gap}] \
    [expr {$core_left + 2 * $macro_width + $column_gap + $gutter_width}] \
    [expr {$core_left + 3 * $macro_width + 2 * $column_gap + $gutter_width}]]
set gutter_left [expr {[lindex $column_x 1] + $macro_width}]
set gutter_right [lindex $column_x 2]

# STRIPS
# Strip S stands on the core's foot. Strip N stands as high in the core as lets its lower edge lie
# the inset below a gcell line, and channel B spans a whole number of gcells with strip M's upper
# edge the inset above one, so that channel B's outer gcell rows keep their vertical tracks and the
# nets that run on Metal5 over an SRAM's edge can step down inside them. Channel A takes the rest. Planned densities, with the banks' interfaces counted
# into the channel in front of their pins and cells outside any region into channel A, are reported.
set gcell [dbu $gcell_size]
set inset [dbu $gcell_edge_inset]
set n_bottom_dbu [expr {(([dbu $core_top] - [dbu $macro_height] + $inset) / $gcell) * $gcell - $inset}]
set m_top_dbu [expr {$n_bottom_dbu - $channel_b_gcells * $gcell + 2 * $inset}]
set strip_y [dict create \
    s $core_bottom \
    m [microns [expr {$m_top_dbu - [dbu $macro_height]}]] \
    n [microns $n_bottom_dbu]]
set channel_a_height [expr {[dict get $strip_y m] - $core_bottom - $macro_height}]
set channel_b_height [microns [expr {$n_bottom_dbu - $m_top_dbu}]]
if {$channel_a_height < 2 * $keepout_pin_edge + 50.0} {
    error "channel A keeps [format %.1f $channel_a_height] um"
}
set channel_a_cells [expr {[dict get $region_area channel_a] + [dict get $region_area free]}]
set channel_b_cells [expr {[dict get $region_area channel_b] + [dict get $region_area report]}]
for {set bank 0} {$bank < 12} {incr bank} {
    if {$bank % 3 == 2} {
        set channel_b_cells [expr {$channel_b_cells + [dict get $region_area bank_$bank]}]
    } else {
        set channel_a_cells [expr {$channel_a_cells + [dict get $region_area bank_$bank]}]
    }
}

# Strip S is flipped so that its pins, on the lower edge in R0, face north into channel A.
set strip_orient {s MX m R0 n R0}
set strip_of_bank {s m n}

# MACROS
foreach {bank inst} [find_banks] {
    set strip [lindex $strip_of_bank [expr {$bank % 3}]]
    set x [lindex $column_x [expr {$bank / 3}]]
    set y [dict get $strip_y $strip]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [dict get $strip_orient $strip] -exact
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop 2 um from every macro; blockages widen that to 5 um on the pin edge.
cut_rows -halo_width_x $keepout_other -halo_width_y $keepout_other
proc keepout {x1 y1 x2 y2} {
    set core [[block_object] getCoreArea]
    set x1 [expr {max($x1, [microns [$core xMin]])}]
    set y1 [expr {max($y1, [microns [$core yMin]])}]
    set x2 [expr {min($x2, [microns [$core xMax]])}]
    set y2 [expr {min($y2, [microns [$core yMax]])}]
    if {$x2 > $x1 && $y2 > $y1} { create_blockage -region [list $x1 $y1 $x2 $y2] }
}
foreach {bank inst} [find_banks] {
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set y1 [microns [$box yMin]]
    set x2 [microns [$box xMax]]
    set y2 [microns [$box yMax]]
    set below $keepout_other
    set above $keepout_other
    if {[$inst getOrient] eq "MX"} { set above $keepout_pin_edge } else { set below $keepout_pin_edge }
    keepout [expr {$x1 - $keepout_other}] [expr {$y1 - $below}] [expr {$x2 + $keepout_other}] [expr {$y2 + $above}]
}

# REGION BOXES
set core_right [microns [$core xMax]]
set s_top [expr {[dict get $strip_y s] + $macro_height}]
set m_bottom [dict get $strip_y m]
set m_top [expr {$m_bottom + $macro_height}]
set n_bottom [dict get $strip_y n]
set gutter_x1 [expr {$gutter_left + $keepout_other}]
set gutter_x2 [expr {$gutter_right - $keepout_other}]
set region_box [dict create \
    channel_a [list $core_left [expr {$s_top + $keepout_pin_edge}] $core_right [expr {$m_bottom - $keepout_pin_edge}]] \
    channel_b [list $core_left [expr {$m_top + $keepout_other}] $core_right [expr {$n_bottom - $keepout_pin_edge}]] \
    gutter_s [list $gutter_x1 $core_bottom $gutter_x2 $s_top] \
    gutter_m [list $gutter_x1 $m_bottom $gutter_x2 $m_top] \
    gutter_n [list $gutter_x1 $n_bottom $gutter_x2 $core_top]]

# FENCES
# A fenced region is closed to every other cell, clock and repair buffers included, so a fence takes
# only the room that its units need at the placement density. The link's two ends sit across the
# gutter at its mouths on channel A and channel B, so that each link bit runs the gutter's length
# once, between registers. The other gutter fences stand in the middle of the gutter, under the north
# and over the south pins. The channel B fence leaves rows along the back of strip M free for the
# buffers that channel B's registers will need. The ring's fence fills its stretch of the gutter,
# which lies beyond channel B and is no place for channel A's overflow.
proc fence_height {region width} {
    set height [expr {[dict get $::region_area $region] / $::place_density / $width}]
    return [expr {ceil($height / $::row_height) * $::row_height}]
}
set fence_box {}
lassign [dict get $region_box gutter_m] x1 y1 x2 y2
set link_south_top [expr {$y1 + [fence_height link_south [expr {$x2 - $x1}]]}]
set link_north_bottom [expr {$y2 - [fence_height link_north [expr {$x2 - $x1}]]}]
dict set fence_box link_south [list $x1 $y1 $x2 $link_south_top]
dict set fence_box link_north [list $x1 $link_north_bottom $x2 $y2]
dict set region_box gutter_m [list $x1 $link_south_top $x2 $link_north_bottom]
foreach region {gutter_s gutter_m gutter_n} {
    lassign [dict get $region_box $region] x1 y1 x2 y2
    set needed [expr {[dict get $region_area $region] / $place_density / ($y2 - $y1)}]
    if {$region eq "gutter_n"} { set needed [expr {$x2 - $x1}] }
    set width [expr {min($x2 - $x1, max($fence_least_width, ceil($needed / $site_width) * $site_width))}]
    set left [expr {round((($x1 + $x2) / 2 - $width / 2) / $site_width) * $site_width}]
    dict set fence_box $region [list $left $y1 [expr {$left + $width}] $y2]
}
dict set region_box gutter_m [list $gutter_x1 $m_bottom $gutter_x2 $m_top]
# Each bank's interface stands in front of its macro's pins, across the macro's width, so that its
# read register sits within a few rows of the pins. The channel B fence keeps clear of strip N's.
set bank_depth 0.0
foreach {bank inst} [find_banks] {
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set x2 [microns [$box xMax]]
    set depth [fence_height bank_$bank [expr {$x2 - $x1}]]
    if {[$inst getOrient] eq "MX"} {
        set y1 [expr {[microns [$box yMax]] + $keepout_pin_edge}]
        set y2 [expr {$y1 + $depth}]
    } else {
        set y2 [expr {[microns [$box yMin]] - $keepout_pin_edge}]
        set y1 [expr {$y2 - $depth}]
    }
    dict set fence_box bank_$bank [list $x1 $y1 $x2 $y2]
    if {$bank % 3 == 2} { set bank_depth [expr {max($bank_depth, $depth)}] }
}
# The report unit has a fence of its own in channel B, over the gutter and ending at its east edge,
# and the channel B fence takes the rest of the channel on both sides. The report unit takes the
# decoder's 250-bit word from the gutter and sends 66 wires to the east pins. Left to the placer, it
# spread along channel B across the gutter's east mouth, where the cut across channel B also carries
# strip N's east banks, and the decoder's word crossed the cut with it: on the netlist of release
# 1.6 the narrow outline's demand there was 878 wires against 853 tracks.
lassign [dict get $region_box channel_b] x1 y1 x2 y2
set y1 [expr {$y1 + $channel_b_free_height}]
set y2 [expr {$y2 - $bank_depth}]
set needed [expr {ceil([dict get $region_area report] / $place_density / ($y2 - $y1) / $site_width) * $site_width}]
set report_right $gutter_x2
set report_left [expr {$report_right - $needed}]
dict set fence_box report [list $report_left $y1 $report_right $y2]
dict set fence_box channel_b [list $x1 $y1 $report_left $y2 $report_right $y1 $x2 $y2]

dict for {region box} $fence_box {
    if {![llength [dict get $region_members $region]]} continue
    set db_region [odb::dbRegion_create [block_object] $region]
    $db_region setRegionType INCLUSIVE
    set fence_area 0.0
    foreach {x1 y1 x2 y2} $box {
        odb::dbBox_create $db_region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
        set fence_area [expr {$fence_area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set group [odb::dbGroup_create $db_region $region]
    foreach inst [dict get $region_members $region] { $group addInst $inst }
    set floorplan_figure(${region}_fence_um2) [format %.0f $fence_area]
}

# Planned density of each region: its units' cells over its rows, the banks' interfaces counted into
# their channels.
dict set region_area channel_a $channel_a_cells
dict set region_area channel_b $channel_b_cells
dict set region_area gutter_m [expr {[dict get $region_area gutter_m] + [dict get $region_area link_south] + [dict get $region_area link_north]}]
foreach {region box} $region_box {
    lassign $box x1 y1 x2 y2
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    set floorplan_figure(${region}_area_um2) [format %.0f $area]
    set floorplan_figure(${region}_cells_um2) [format %.0f [dict get $region_area $region]]
    set floorplan_figure(${region}_density) [format %.3f [expr {[dict get $region_area $region] / $area}]]
}
set floorplan_figure(unassigned_cells_um2) [format %.0f [dict get $region_area free]]
set floorplan_figure(gutter_width) [format %.2f $gutter_width]
set floorplan_figure(channel_a_height) [format %.2f $channel_a_height]
set floorplan_figure(channel_b_height) [format %.2f $channel_b_height]

# PINS
# Each edge holds its interface in order: west and east from north to south, north and south from
# west to east. West pins sit on channel A, east pins on channel B, north and south pins on the
# gutter, so that only the east pins move when the east edge does.
proc bus {name high} {
    set bits {}
    for {set bit $high} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}
set west_pins [list clk rst_n smp_valid {*}[bus smp_data 31] epoch]
set east_pins [list rpt_valid {*}[bus rpt_data 63] rpt_ready]
set north_pins [list ring_clk ring_rst_n {*}[bus cfg_in 7] {*}[bus cfg_out 7] cfg_shift cfg_update cfg_capture]
set south_pins [list scan_en test_mode {*}[bus scan_in 7] {*}[bus scan_out 7] mbist_start mbist_done mbist_fail]

# North and south pins spread evenly over the gutter, on a pitch of whole tracks, and centred in it;
# west and east pins from their first place on their pitch.
proc pin_location {edge position} {
    set die [[block_object] getDieArea]
    switch $edge {
        west { return [list [microns [$die xMin]] $position] }
        east { return [list [microns [$die xMax]] $position] }
        south { return [list $position [microns [$die yMin]]] }
        north { return [list $position [microns [$die yMax]]] }
    }
}
proc place_edge {pins edge layer from to track} {
    set count [llength $pins]
    set pitch [expr {floor(($to - $from) / ($count + 1) / $track) * $track}]
    set pitch [expr {min($pitch, 10 * $track)}]
    set first [expr {round((($from + $to) / 2.0 - $pitch * ($count - 1) / 2.0) / $track) * $track}]
    place_row $pins $edge $layer $first $pitch
}
proc place_row {pins edge layer first pitch} {
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [pin_location $edge $first] -force_to_die_boundary
        set first [expr {$first + $pitch}]
    }
}
place_row [lreverse $west_pins] west Metal3 $west_pin_start $west_pin_pitch
place_row [lreverse $east_pins] east Metal3 $east_pin_start $east_pin_pitch
place_edge $north_pins north Metal4 $gutter_x1 $gutter_x2 0.48
place_edge $south_pins south Metal4 $gutter_x1 $gutter_x2 0.48
