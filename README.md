# BDU, 406 MHz distress-beacon burst decoder

The BDU finds, tracks and decodes 406 MHz distress-beacon bursts in a stream of baseband samples,
subtracts each decoded burst from its sample buffer and searches again, so that a weaker burst
under a stronger one can be decoded too. It is a flat block in IHP SG13G2 at 90 MHz (`clk`) with a
configuration ring on `ring_clk`, twelve 2048x64 SRAMs in four columns by three strips, 12
correlator lanes, an eight-entry burst table and a BCH(250,202) decoder. A narrow revision,
`bdu_narrow`, is the same netlist in an outline 2.5% narrower.

![Floorplan of bdu in release 1.4: strips, channels, gutter, fences and pins (make floorplan-picture)](doc/bdu_floorplan.png)

The plan and specification are in doc/plan.rst, the ports and registers in doc/interface.rst, the
floorplan and flow in doc/flow.rst, the integration notes in doc/integration.rst, the test plan in
doc/verification.rst and the review table in doc/design_review.rst. Run records are in runs/.

## Status

**Release 1.4** (tag v1.4, run 030, runs/030_release.rst): `make release` on the layouts of run 029
gave SIGNOFF PASS on `bdu` and `bdu_narrow` with the release bars (29 passed each, the record check
17 of 17), with every project check passing, the floorplan check with its one pending item.
The delivered revisions are `bdu` and `bdu_narrow` again, as the flow builds them, and
`make handoff` writes their views. Channel B is 198.60 um tall (149.76 um in release 1.3), 28 gcells of
the global router with the SRAM edges 1.5 um inside its outer rows, so that global routing leaves
no overflow at the gutter's east mouth. The flow builds the crosstalk rules in where the nets are
made: a designed `scan_en` tree, a rule on the long tree and clock nets, which are routed first, a
stop when the router gives up a rule, and an ECO step for the nets left near the budget
(doc/flow.rst, sections Channels and Crosstalk in the flow). The outline and every pin are release
1.3's. Strips M and N stand 53.10 and 4.26 um lower, and the clocks' mean arrivals, to which the
top balances its interface registers, move with the trees (doc/integration.rst). signoff/pending
holds one row, the narrow outline's gutter beside strip S, which starts placement over the
floorplan's density budget (below).

One `make signoff` from a clean checkout of commit 4886897 (run 029, runs/029_layout_revision.rst)
built both levels to GDS and gave SIGNOFF PASS on both levels, 28 checks passed on each, with
`--record`. The project's checks passed in the same run, the floorplan check with its one pending
item.
The figures below are those of run 029: the RTL of commit 5be116e and the bench of commit 65512a3,
both as in release 1.3, and the flow of commit 4886897. Release 1.3's
column gives the delivered ECO revisions of run 026, which run 028 reproduced.

Release 1.3 (tag v1.3, runs/027_release.rst) delivered `bdu_si` and `bdu_narrow_si`, release 1.2's
layouts after a crosstalk ECO (runs/026_crosstalk_eco.rst). To rebuild it, `git checkout v1.3`
and `make signoff`, which there builds and signs off all four levels. Release 1.2 (tag v1.2, run
025) and release 1.1 (tag v1.1, run 023) delivered the flow's layouts; release 1.0 (tag v1.0, run
021) the layouts of run 020.

| Target | Limit | bdu | bdu_narrow | Release 1.3: bdu_si / bdu_narrow_si (run 026) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 30 checks / PASS, 30 checks |
| Worst setup / hold slack at sign-off | >= 0; hold at fast at least 0.033 / 0.085 ns (goal, release 1.2) | 1.532 / 0.089 ns | 1.361 / 0.095 ns | 0.572 / 0.048 ns, 0.974 / 0.088 ns |
| Setup and hold, func and shift, slow, typical and fast | met | met (42 of 42) | met (42 of 42) | met (42 of 42) on both |
| Peak glitch on reset / test-control nets (`make crosstalk-check`) | 0.20 of the supply | 0.086 / 0.146 | 0.150 / 0.101 | 0.105 / 0.166, 0.110 / 0.171 |
| Clock delta delay, late plus early, slow | 0.165 ns | 0.056 ns | 0.050 ns | 0.102 ns, 0.098 ns |
| Main-clock insertion delay, latest register, slow, extracted (`make insertion-check`) | 3.0 ns | 2.527 ns | 2.530 ns | 2.839 ns, 2.767 ns |
| Insertion delay at the typical / fast corner | | 1.641 / 1.121 ns | 1.633 / 1.111 ns | 1.831 / 1.238 ns, 1.775 / 1.256 ns |
| Clock checks (register clock slew, port skew) | 150 ps, 0.5 ns | 104 ps, 0.255 ns | 109 ps, 0.250 ns | 116 ps, 0.350 ns; 125 ps, 0.323 ns |
| Slew, capacitance, fanout | Liberty and SDC | pass (19 of 19) | pass (19 of 19) | pass (19 of 19) on both |
| Antenna, DRC, LVS | clean | pass, 0, pass | pass, 0, pass | pass, 0, pass on both |
| Static IR drop, worst rail | 3% | 0.53 mV (0.04%) | 0.58 mV (0.05%) | 0.53 mV (0.04%), 2.14 mV (0.18%) |
| Router violations | 0 | 0 | 0 | 0, 0 |
| Global-route overflow at full capacity, before detailed routing / fresh route of the final placement (`make overflow-check`) | none | 0 / 0 | 0 / 0 | 29 / 47, 64 / 86 (miss, pending) |
| RTL register comparison, equivalence with synthesis (sign-off `rtl`, `equiv`) | all, proved | pass (7 of 7, 6 of 6) | pass (7 of 7, 6 of 6) | pass on both |
| Final netlist against the RTL through the placed one (`make eq-final`) | proved | EQUIVALENT | EQUIVALENT | EQUIVALENT on the released layouts, and each ECO netlist to its released one |
| test_cycles / burst_cycles | 128 / 50,000 | 128 / 29,346 | 128 / 29,346 | 128 / 29,346 on both |
| Mutants caught, all / control | 85% | 100% / 85% | 100% / 85% | 100% / 85% on both |
| Coverage, lines and branches | 90% | 98.9% / 97.7% (run 030) | 98.9% / 97.7% (run 030) | 98.9% / 97.7% on both |
| Region density at the start of placement, worst region (`make check_floorplan`) | 65% (floorplan) | 64.1% (east side beside strip S), pass | 69.0% (gutter beside strip S), pending | 56.6% (east side beside strip S), 57.8% (gutter beside strip S), run 028 |
| Start utilization | 47% / at most 56% | 47.00% | 51.01% | 47.00%, 51.01% |
| Die area (outline goal) | 8,677,000 to 8,765,000 / 8,460,000 to 8,546,000 um2 | 8,721,262 um2 | 8,503,226 um2 | 8,721,262 um2, 8,503,226 um2 |
| Pins: north, south and west unchanged, east moved by the cut; every pin as in release 1.3 (`make compare-abstracts`) | exact | pass (146 pins and SIZE as in release 1.3) | pass (cut 90.410 um), pass | pass, pass (cut 90.410 um) |
| Power on the workload (sign-off `power`) | | 41.3 mW | 41.1 mW | 41.8 mW, 41.5 mW |

Still open: the narrow outline's gutter beside strip S starts placement at 69.0% in run 029, against
the floorplan's 65% (57.8% in release 1.3). Channel B's added height comes out of channel A, and the
narrow outline has no east column to take channel A's spill. No height of channel B in the trials
met both that budget and a global route with no overflow and no rule given up (doc/flow.rst, section
Channels), so channel B keeps 28 gcells and the miss stands in signoff/pending, where the floorplan
check reads it and reports the item as pending. Sign-off's DRC does not check density, so the top
fills the chip and checks density with the block in place, again for release 1.4, whose strips and
channels moved (doc/integration.rst, section Metal fill and density). The crosstalk check is a
bound, not a simulation: every neighbour switches at the worst moment, and the receivers' noise
immunity is left out (doc/flow.rst, section Crosstalk). Three mutants survive (`bdu_acq.sv:890`,
`bdu_cancel.sv:216`, `bdu_seq.sv:456`), which doc/verification.rst gives as equal at the ports in
functional operation; only the second is proved so. Mutant `bdu_stream.sv:100` is equal too, and
`make mutant-proof` proves it on its unit; the sign-off command's own proof of it stops at a
CPU-time limit under load, so a loaded run can count it as a survivor (96.7%), as a clean-checkout
run of commit 7d6c654 did on `bdu_narrow`. In runs 026, 027 and 028 the command proved it equal on
all four levels (100% / 85% on each), and in run 029 it was counted as a survivor on neither level
(100% / 85% on both).

## Hand-off views

`make handoff` writes, for each of the two revisions, into build/handoff/REVISION/: GDS, the LEF
abstract, Liberty and SPEF at the slow, typical and fast corners, the netlist, the SDC of both
modes and a manifest with checksums and the commit, from the final database alone. The top takes
build/handoff/bdu/ and build/handoff/bdu_narrow/, and balances its interface registers to the
clocks' mean arrivals of release 1.4 (doc/integration.rst, section What the top balances).
`make compare-abstracts` holds the narrow revision's pins to the full one's and each revision's abstract
to the pin table of release 1.3's delivered abstract (tests/cases/pins/), and `make liberty-check`
compares each Liberty with timing on the routed database (doc/integration.rst). Release 1.4 (tag v1.4)
is run 030, on the layouts of run 029. Release 1.3 (tag v1.3) is run 027, on the layouts
of runs 024 and 026; release 1.2 (tag v1.2) is run 025, on the layouts of run 024; release 1.1 (tag
v1.1) is run 023.

## Use

    make ci          # the checks that CI runs (the test command)
    make place       # synthesis and placement of both outlines
    make gds         # both outlines to GDS
    make crosstalk-check  # peak glitch and clock delta delay on both revisions
    make overflow-check  # global-route overflow at full capacity, routing stage and finish
    make overflow-map  # channel B's cut table and overflowing edges on the routed database
    make floorplan-picture  # the picture above, from the placed bdu
    make signoff     # everything from the checkout, then the sign-off command (--record) and own checks
    make release     # the same with the sign-off command's release bars, against the committed record
    make handoff     # the hand-off views of both revisions from their final databases
    make model       # the Murphi models of the sample buffer
    make mbist-fault-check  # the self-test on our own SRAM model, fault-free and with a coupling fault
    make mutant-proof  # the unit proof that mutant bdu_stream.sv:100 is equal

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, with their versions and the steps
that each runs, are listed in tools/README.rst.
