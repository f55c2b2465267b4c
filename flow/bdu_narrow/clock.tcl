source $flow_root/flow/bdu/clock.tcl
