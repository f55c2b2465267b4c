# ECO
# The narrow outline takes the full outline's ECO steps and settings, then pads the hold of its
# worst ends. Its release 1.2 layout held 85 ps at the fast corner; the first layout of the taller
# channel B came out at 72 ps at sign-off on bank 11's and bank 8's SRAM inputs, where sign-off reads
# about 5 ps below the flow's timer. The aim leaves that and 10 ps more.
source $flow_root/flow/bdu/eco.tcl

# SETUP AFTER THE END ROUNDS
# The end rounds put each repeater halfway along a detoured route and leave its driver as it was:
# on the first layout of release 1.5, repeaters on u_capture's nets behind an o21ai_1 and a
# nand2b_1 left 7 setup misses (-0.53 ns) where the routed database had 0.32 ns to spare, and
# repair on extracted wires read them as -0.06 ns and stopped. When setup fails after the end
# rounds, the slow stages of the failing paths are sized up on the extracted wires, then rounds of
# repair follow if a check still fails, each kept only if it wins.
read_extracted 10_eco.end
set end_checks [count_violations]
puts "ECO: after the end rounds: $end_checks"
if {[dict get $end_checks setup]} {
    eco_size_slow_stages 0.8 20 1200
    set end_checks [count_violations]
    puts "ECO: after the sizing: $end_checks"
}
eco_repair_rounds $end_checks 3 1200

# HOLD MISSES
eco_hold_misses 0.1 1200
