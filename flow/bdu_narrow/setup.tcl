source $flow_root/flow/bdu/setup.tcl

# OUTLINE
# Same netlist and macro places as bdu; the east edge moves west by 2.5% of the width.
set east_cut_share $narrow_cut_share
