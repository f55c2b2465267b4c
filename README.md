# BDU, 406 MHz distress-beacon burst decoder

The BDU finds, tracks and decodes 406 MHz distress-beacon bursts in a stream of baseband samples,
subtracts each decoded burst from its sample buffer and searches again, so that a weaker burst
under a stronger one can be decoded too. It is a flat block in IHP SG13G2 at 90 MHz (`clk`) with a
configuration ring on `ring_clk`, twelve 2048x64 SRAMs in four columns by three strips, 12
correlator lanes, an eight-entry burst table and a BCH(250,202) decoder. A narrow revision,
`bdu_narrow`, is the same netlist in an outline 2.5% narrower.

![Floorplan of bdu in release 1.5: strips, channels, gutter, fences and pins (make floorplan-picture, run 031)](doc/bdu_floorplan.png)

The plan and specification are in doc/plan.rst, the ports and registers in doc/interface.rst, the
floorplan and flow in doc/flow.rst, the integration notes in doc/integration.rst, the test plan in
doc/verification.rst and the review table in doc/design_review.rst. Run records are in runs/.

## Status

**Release 1.5** (tag v1.5, runs 031 and 032): the RTL with three faults of release 1.4 mended,
both revisions laid out again from one netlist of it, in release 1.3's outline and with every pin
where releases 1.3 and 1.4 put it. The mends: a window or peak that capture would overwrite before
its search ends or its tracking starts is given up and counted in `skipped`; the ring refuses
`cfg_update` and `cfg_capture` while `rst_n` is low and on the first two `ring_clk` edges after it
rises, and takes every shift; the 24 bits of `search_start` name the count within 2^23 of the
committed count (doc/interface.rst, sections Clocks and resets, Configuration ring, and Search, bursts
and reports). Bench runs `behind` and `refused`, and `make count-check` (run `recent`, which sets
capture's count by name and so stands outside the sign-off bench), fail on release 1.4's RTL and
pass on the mended RTL. Release 1.5 is a new run of the flow: it needs no ECO on release 1.4's
routed databases, and no ECO script or patch of an earlier release is kept.

One `make signoff` from a clean checkout of commit f735d42 (run 031, runs/031_release_1.5_layout.rst)
built both levels to GDS and gave SIGNOFF PASS on both, 28 checks passed on each, with `--record`.
Its hand-off step stopped on the reset pins' bound in the constraints' new form; after commit
95eb2fe `make handoff` passed on the same build, and every other project check passed in the run,
the floorplan check with its one pending item. `make release` on those layouts (run 032,
runs/032_release.rst) then gave SIGNOFF PASS on both with the release bars, with every project
check passing. The scan shift through all eight chains and the four-state reset check ran on each
revision's final netlist, the one handed over. The figures below are those of run 031, RTL of
commit c1e5900 and bench of commit 7c89e9a, flow of commit f735d42; release 1.4's column is run 029.

| Target | Limit | bdu | bdu_narrow | Release 1.4: bdu / bdu_narrow (run 029) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 28 checks on both |
| Worst setup / hold slack at sign-off | >= 0; hold at fast at least 0.033 / 0.085 ns (goal) | 0.342 / 0.090 ns | 1.565 / 0.098 ns | 1.532 / 0.089 ns, 1.361 / 0.095 ns |
| Setup and hold, func and shift, slow, typical and fast | met | met (42 of 42) | met (42 of 42) | met (42 of 42) on both |
| Peak glitch on reset / test-control nets, worst corner (`make crosstalk-check`) | 0.20 of the supply | 0.089 / 0.147 | 0.069 / 0.155 | 0.086 / 0.146, 0.150 / 0.101 |
| Clock delta delay, late plus early, slow | 0.165 ns | 0.064 ns | 0.058 ns | 0.056 ns, 0.050 ns |
| Main-clock insertion delay, latest register, slow, extracted (`make insertion-check`) | 3.0 ns | 2.659 ns | 2.510 ns | 2.527 ns, 2.530 ns |
| Insertion delay at the typical / fast corner | | 1.754 / 1.225 ns | 1.601 / 1.082 ns | 1.641 / 1.121 ns, 1.633 / 1.111 ns |
| Clock checks (register clock slew, port skew func / shift) | 150 ps, 0.5 / 1.2 ns | 104 ps, 0.284 / 0.328 ns | 106 ps, 0.248 / 0.300 ns | 104 ps, 0.255 ns; 109 ps, 0.250 ns |
| Slew, capacitance, fanout | Liberty and SDC | pass (19 of 19) | pass (19 of 19) | pass (19 of 19) on both |
| Antenna, DRC, LVS | clean | pass, 0, pass | pass, 0, pass | pass, 0, pass on both |
| Static IR drop, worst rail | 3% | 0.92 mV (0.08%) | 0.56 mV (0.05%) | 0.53 mV (0.04%), 0.58 mV (0.05%) |
| Router violations | 0 | 0 | 0 | 0, 0 |
| Global-route overflow at full capacity, before detailed routing / fresh route of the final placement (`make overflow-check`) | none | 0 / 0 | 0 / 0 | 0 / 0 on both |
| Scan shift through every chain, four-state reset check, on the final netlist | pass | pass (8 chains), pass | pass (8 chains), pass | placed netlist (run 029) |
| RTL register comparison, equivalence with synthesis (sign-off `rtl`, `equiv`) | all, proved | pass (7 of 7, 6 of 6) | pass (7 of 7, 6 of 6) | pass on both |
| Final netlist against the RTL through the placed one (`make eq-final`) | proved | EQUIVALENT | EQUIVALENT | EQUIVALENT on both |
| test_cycles / burst_cycles | 128 / 50,000 | 128 / 29,346 | 128 / 29,346 | 128 / 29,346 on both |
| Mutants caught, all / control | 85% / 70% | 100% / 90% | 100% / 90% | 100% / 85% on both |
| Coverage, lines and branches | 90% | 98.7% / 97.3% | 98.7% / 97.3% | 98.9% / 97.7% on both |
| Region density at the start of placement, worst region (`make check_floorplan`) | 65% (floorplan) | 62.4% (gutter beside strip S), pass | 70.3% (gutter beside strip S), pending | 64.1%, pass; 69.0%, pending |
| Start utilization | 47% / at most 56% | 47.06% | 51.08% | 47.00%, 51.01% |
| Die area (outline goal) | 8,677,000 to 8,765,000 / 8,460,000 to 8,546,000 um2 | 8,721,262 um2 | 8,503,226 um2 | the same |
| Pins: north, south and west unchanged, east moved by the cut; every pin as in release 1.3 (`make compare-abstracts`) | exact | pass (146 pins and SIZE as in release 1.3) | pass (cut 90.410 um), pass | pass, pass |
| Power on the workload (sign-off `power`) | | 41.4 mW | 40.7 mW | 41.3 mW, 41.1 mW |

Still open: the narrow outline's gutter beside strip S starts placement at 70.3% in run 031 (69.0%
in release 1.4), against the floorplan's 65%. Channel B's added height of release 1.4 comes out of
channel A, and the narrow outline has no east column to take channel A's spill. No height of
channel B in release 1.4's trials met both that budget and a global route with no overflow and no
rule given up (doc/flow.rst, section Channels), so the miss stands in signoff/pending, where the
floorplan check reads it and reports the item as pending. Sign-off's DRC does not check density,
so the top fills the chip and checks density with the block in place (doc/integration.rst, section
Metal fill and density). The clocks' mean arrivals, insertion delays and port timing move with
the new trees, so the top balances its interface registers and times its boundary again with
release 1.5's views (doc/integration.rst). `bdu`'s setup slack fell to 0.342 ns and its routing
demand rose (adjusted overflow 10,957 against 4,104), while `bdu_narrow`'s did not; the cause was
not looked for (runs/031_release_1.5_layout.rst, with the other weaknesses seen). The crosstalk check
is a bound, not a simulation: every neighbour switches at the worst moment, and the receivers'
noise immunity is left out (doc/flow.rst, section Crosstalk). Two mutants survive
(`bdu_acq.sv:924`, `bdu_cancel.sv:216`), which doc/verification.rst gives as equal at the ports in
functional operation; only the second is proved so. `cancel_skipped` can no longer count from the
ports, since a peak that far behind is given up before it is tracked, and no run reaches the
give-up of a window in its offer (`bdu_acq.sv:184` to `186`).

Release 1.4 (tag v1.4, runs 029 and 030) delivered the same revisions from release 1.4's RTL;
release 1.3 (tag v1.3, runs 026 and 027) delivered the ECO revisions `bdu_si` and `bdu_narrow_si`.
To rebuild a release, `git checkout` its tag and `make signoff`. Release 1.2 (tag v1.2, run 025)
and release 1.1 (tag v1.1, run 023) delivered the flow's layouts; release 1.0 (tag v1.0, run 021)
the layouts of run 020.

## Hand-off views

`make handoff` writes, for each of the two revisions, into build/handoff/REVISION/: GDS, the LEF
abstract, Liberty and SPEF at the slow, typical and fast corners, the netlist, the SDC of both
modes and a manifest with checksums and the commit, from the final database alone. The top takes
build/handoff/bdu/ and build/handoff/bdu_narrow/, and balances its interface registers to the
clocks' mean arrivals of release 1.5 (doc/integration.rst, section What the top balances).
`make compare-abstracts` holds the narrow revision's pins to the full one's and each revision's abstract
to the pin table of release 1.3's delivered abstract (tests/cases/pins/), and `make liberty-check`
compares each Liberty with timing on the routed database (doc/integration.rst). Release 1.5 (tag v1.5)
is run 032, on the layouts of run 031. Release 1.4 (tag v1.4) is run 030, on the layouts of run 029. Release 1.3 (tag v1.3) is run 027, on the layouts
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
    make count-check  # run recent at sample counts past 2^24, on the RTL under the count testbench
    make scan-check x-check  # scan shift through every chain and the four-state reset check, final netlists
    make routed-picture  # doc/bdu_routed.png, from the final bdu

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, with their versions and the steps
that each runs, are listed in tools/README.rst.
