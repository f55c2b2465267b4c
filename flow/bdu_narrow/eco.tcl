# ECO
# The narrow outline takes the full outline's ECO steps and settings, then pads the hold of its
# worst ends. Its release 1.2 layout held 85 ps at the fast corner; the first layout of the taller
# channel B came out at 72 ps at sign-off on bank 11's and bank 8's SRAM inputs, where sign-off reads
# about 5 ps below the flow's timer. The aim leaves that and 10 ps more.
source $flow_root/flow/bdu/eco.tcl

# HOLD MISSES
eco_hold_misses 0.1 1200
