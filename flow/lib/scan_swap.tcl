source [file dirname [info script]]/common.tcl
read_stage 1_floorplan

# Every register becomes a mux-D scan flop of the same drive. The instance keeps its name, its nets
# and its region; the scan enable joins the port now, and scan data waits for stitching.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set block [block_object]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { lappend connections [[$term getMTerm] getName] [$term getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan }
    incr swapped
}
puts "swapped $swapped registers for scan flops"

# Any register left without a scan twin would break the chains.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [string match *gcp* [$master getName]]} continue
    if {[$master isSequential]} {
        error "register [$inst getName] of [$master getName] has no scan twin"
    }
}

write_stage 2_scan
