# ECO
# The narrow outline takes the full outline's ECO steps and settings.
source $flow_root/flow/bdu/eco.tcl
