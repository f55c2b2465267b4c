source [file dirname [info script]]/../flow/lib/common.tcl
read_db [report_file final]/$design_top.odb
source $flow_root/flow/lib/backend.tcl

set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
set work $::env(FLOW_WORK)
read_corners [list $corner]

# CONSTRAINTS
# The constraints that the timing model was written from, less the input budgets, since each input
# is launched here from one clock edge at a time with no delay outside. A Liberty arc counts from
# the clock pin and cannot leave the clock latency out, so the reset ports also lose their
# latency-free bound and are timed as recovery checks against the synchronizers' clock.
set channel [open $work/${design_top}_model.sdc]
set text [read $channel]
close $channel
regsub -all -line {^set_input_delay .*$} $text {} text
if {![regsub -all -line {^set_max_delay .*-ignore_clock_latency -from \[get_ports \{rst_n ring_rst_n\}\] -to \[all_registers\]$} $text {} text]} {
    error "the reset ports' bound is not in $work/${design_top}_model.sdc"
}
set measure_sdc $work/${design_top}_measure.sdc
set channel [open $measure_sdc w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $measure_sdc
source $flow_root/flow/$block/clock.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $views/$design_top.$corner.spef

# A model's checks leave the clock uncertainty to the top, so it is taken out here and each
# check's requirement is the slack's distance from the capturing edge.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# PORT PATHS
# Reports in the timer's JSON form, one for each port, launching or capturing clock and check.
proc json_report {command} {
    with_output_to_variable text { uplevel 1 $command }
    set start [string first "\{\"checks\"" $text]
    if {$start < 0} { error "no report from $command" }
    return [string trim [string range $text $start end]]
}

# The models' delay tables are read at the load that the constraints put on every output.
if {![regexp -line {^set_load ([\d.]+) \[all_outputs\]$} $text -> load]} {
    error "no load on every output in $measure_sdc"
}
set reports [list [format {{"corner": "%s"}} $corner] [format {{"load": %s}} $load]]
foreach clock [all_clocks] {
    lappend reports [format {{"clock": "%s", "period": %s}} [get_name $clock] [get_property $clock period]]
}
set inputs [all_inputs -no_clocks]
set launch ""
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$launch ne ""} { unset_input_delay -clock $launch $inputs }
    set_input_delay 0 -clock $clock $inputs
    set launch $clock
    foreach port $inputs {
        foreach check {max min} {
            set paths [json_report {report_checks -from $port -to $clock -path_delay $check -format json -digits 6}]
            lappend reports [format {{"port": "%s", "clock": "%s", "check": "%s", "paths": %s}} \
                [get_name $port] $name $check $paths]
        }
    }
}
# DELAY ARCS
# The model's delay arcs carry no derate, since the top derates them as it derates its own cells,
# so the clock-to-output and the clock latency are timed without derates.
foreach type {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $type
    set_timing_derate -late 1.0 $type
}
foreach port [get_ports rpt_*] {
    if {[get_property $port direction] ne "output"} continue
    foreach check {max min} {
        set paths [json_report {report_checks -to $port -path_delay $check -format json -digits 6}]
        lappend reports [format {{"port": "%s", "clock": "", "check": "%s", "paths": %s}} \
            [get_name $port] $check $paths]
    }
}

# CLOCK LATENCY
foreach clock [all_clocks] {
    with_output_to_variable text { report_clock_latency -clocks $clock -digits 6 }
    lappend reports [format {{"clock": "%s", "latency": "%s"}} [get_name $clock] \
        [string map {\\ \\\\ \" \\\" \n \\n} $text]]
}

set channel [open $work/ports.$corner.json w]
puts $channel "\[\n[join $reports ",\n"]\n\]"
close $channel
