# ONE CORNER ON A FINAL LAYOUT
# Sourced by the checks that time a final layout at one corner on extracted wires
# (scripts/insertion_delay.tcl and scripts/crosstalk.tcl), after they have set 'layout' (the DEF),
# 'corner' (slow, typ or fast) and 'folder' (their output folder). It reads the corner's cell and
# SRAM views, the LEFs and the layout; extract_corner and read_built_constraints follow when the
# check wants them.
set repository [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
file mkdir $folder

# CORNER
# Cell view, SRAM view and the factor on the extracted capacitance that sign-off applies to the
# kit's nominal rules.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1.0}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $corner_views $corner]} {
    error "corner $corner is none of [dict keys $corner_views]"
}
lassign [dict get $corner_views $corner] cell_view sram_view capacitance_scale

# LIBRARIES
set cell_liberty $platform/lib/$cell_view.lib
read_liberty $cell_liberty

# The SRAM view gives the read data's capacitance limit in farads under a pF unit, so a copy with
# the kit's 0.064 pF is read, as in the flow.
set channel [open $platform/lib/${sram_master}_$sram_view.lib]
set text [read $channel]
close $channel
regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064} text
set sram_liberty $folder/${sram_master}_$sram_view.lib
set channel [open $sram_liberty w]
puts -nonewline $channel $text
close $channel
unset text
read_liberty $sram_liberty

# LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
if {![file exists $layout]} { error "no layout at $layout" }
read_def $layout
set block [ord::get_db_block]

# EXTRACTION
# Cut resistances as sign-off sets them before it extracts, the kit's nominal rules with the
# couplings kept, and the capacitance scaled for the corner as sign-off scales it (resistance
# stays nominal). Returns the scaled parasitics' file, which the caller reads and deletes.
proc extract_corner {} {
    global folder corner capacitance_scale
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set nominal $folder/$corner.nominal.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    if {[string first "*C_UNIT 1 PF" $text] < 0} { error "$nominal gives no capacitance unit of 1 PF to scale" }
    set scaled $folder/$corner.spef
    set channel [open $scaled w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale PF"] $text]
    close $channel
    file delete $nominal
    return $scaled
}

# CONSTRAINTS
# The functional constraints with the tree marked as built, so that the port budgets count from
# the mean arrival, and the clocks propagated. A constraint that matches nothing stops the check.
proc read_built_constraints {} {
    global repository
    set ::clock_tree_built 1
    tee -variable ::sdc_messages "read_sdc $repository/constraints/bdu_func.sdc"
    foreach line [split $::sdc_messages \n] {
        if {[regexp {^\[WARNING STA-\d+\].*(not found|does nothing)} $line]} {
            error "a constraint matches nothing: $line"
        }
    }
    set_propagated_clock [all_clocks]
}
