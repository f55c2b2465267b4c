source $flow_root/flow/bdu/floorplan.tcl
