set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The flow platform's views of the kit, which sign-off reads too. The standard cells come first, since the first library sets the units; the SRAM comes last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# Scan flops are swapped in after the floorplan, and clock gates come only from the RTL wrapper.
# Tri-state, delay, latch, hold, antenna, fill and decap cells have no place in this logic.
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_dfrbp_2 sg13g2_dfrbpq_2
}

# SOURCES
set parameters {}
foreach setting $env(SYNTH_PARAMETERS) { lappend parameters -parameter $setting }
read_rtl -top $top {*}$parameters $env(SYNTH_FILES)

# REGISTERS
# Every register of the RTL keeps its name and is never merged, so that the RTL equivalence check
# and the scan chains see each one.
set_register_policy keep
set_keep_registers
# Modules are kept only to name their cells: logic is still optimised across their borders, and the
# flat netlist prefixes every cell with its instance path, which the layout's region guides go by.
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

# COUNTS
# Logic cells leave out buffers and tie cells; the standard-cell area leaves out the SRAMs.
set counts [dict create logic 0 buffers 0 ties 0 registers 0 macros 0 cell_area 0.0]
set report [open $out/cells.rpt]
foreach line [split [read $report] \n] {
    if {[scan $line "%d %f %s" number area cell] != 3 || ![string match *_* $cell]} continue
    switch -glob $cell {
        RM_IHPSG13_* { dict incr counts macros $number; continue }
        sg13g2_buf_* { dict incr counts buffers $number }
        sg13g2_tie* { dict incr counts ties $number }
        sg13g2_*df* { dict incr counts registers $number; dict incr counts logic $number }
        default { dict incr counts logic $number }
    }
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
}
close $report
set summary [open $out/summary.txt w]
dict for {name value} $counts { puts $summary "$name $value" }
close $summary

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
