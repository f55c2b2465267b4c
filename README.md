# BDU, 406 MHz distress-beacon burst decoder

The BDU finds, tracks and decodes 406 MHz distress-beacon bursts in a stream of baseband samples,
subtracts each decoded burst from its sample buffer and searches again, so that a weaker burst
under a stronger one can be decoded too. It is a flat block in IHP SG13G2 at 90 MHz (`clk`) with a
configuration ring on `ring_clk`, twelve 2048x64 SRAMs in four columns by three strips, 12
correlator lanes, an eight-entry burst table and a BCH(250,202) decoder. A narrow revision,
`bdu_narrow`, is the same netlist in an outline 2.5% narrower.

![Floorplan of bdu in release 1.6: strips, channels, gutter, fences and pins (make floorplan-picture, run 034)](doc/bdu_floorplan.png)

The plan and specification are in doc/plan.rst, the ports and registers in doc/interface.rst, the
floorplan and flow in doc/flow.rst, the integration notes in doc/integration.rst, the test plan in
doc/verification.rst and the review table in doc/design_review.rst. Run records are in runs/.

## Status

**Release 1.6** (tag v1.6, runs 034 and 035): release 1.5's RTL with one more fault mended, both
revisions laid out again from one netlist of it, in release 1.3's outline and with every pin where
releases 1.3 to 1.5 put it. The mend: the search, the tracker and the canceller turned a 32-bit
sample count into a ring word as (count div 8) mod 24,576, while capture writes consecutive ring
words, so once the count had wrapped they read and wrote words 65,536 samples away from those that
capture wrote for the count; each buffer stream now places a run by its first word's distance
behind capture (doc/interface.rst, section Samples and epochs; doc/plan.rst, section Sample
buffer). `make count-check` runs `wrapped` and `wrapped_cancel` (a burst after the wrap, and a
masked burst that decodes only after a right cancellation there) beside `recent`; both fail on
release 1.5's RTL and pass on the mended RTL. The layout adds a fence for the report unit over the
gutter in channel B (the narrow outline's global route had overflowed at the gutter's east mouth
on the new netlist) and two ECO steps, for clock pins far from their leaf and for weak drivers of
reset and test-control nets (doc/flow.rst, sections Regions and ECO; runs/033_release_1.6_layout.rst).
Release 1.6 is a new run of the flow: it needs no ECO on release 1.5's routed databases, and no
ECO script or patch of an earlier release is kept.

One `make signoff` from a clean checkout of commit c5f4652 (run 034,
runs/034_release_1.6_signoff.rst) built both levels to GDS and gave SIGNOFF PASS on both, 28
checks passed on each, with `--record`, and every project check passed in the run, the floorplan
check with its one pending item. `make release` on those layouts (run 035, runs/035_release.rst)
then gave SIGNOFF PASS on both with the release bars, with every project check passing. The scan
shift through all eight chains and the four-state reset check ran on each revision's final netlist,
the one handed over. The figures below are those of run 034: RTL of commit 4481380, bench of
commit c3cbd68, flow of commit c5f4652; release 1.5's column is run 031.

| Target | Limit | bdu | bdu_narrow | Release 1.5: bdu / bdu_narrow (run 031) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 28 checks on both |
| Worst setup / hold slack at sign-off | >= 0; hold at fast at least 0.033 / 0.085 ns (goal) | 1.188 / 0.036 ns | 1.223 / 0.099 ns | 0.342 / 0.090 ns, 1.565 / 0.098 ns |
| Setup and hold, func and shift, slow, typical and fast | met | met (42 of 42) | met (42 of 42) | met (42 of 42) on both |
| Peak glitch on reset / test-control nets, worst corner (`make crosstalk-check`) | 0.20 of the supply | 0.139 / 0.134 | 0.086 / 0.135 | 0.089 / 0.147, 0.069 / 0.155 |
| Clock delta delay, late plus early, slow | 0.165 ns | 0.097 ns | 0.070 ns | 0.064 ns, 0.058 ns |
| Main-clock insertion delay, latest register, slow, extracted (`make insertion-check`) | 3.0 ns | 2.634 ns | 2.503 ns | 2.659 ns, 2.510 ns |
| Insertion delay at the typical / fast corner | | 1.671 / 1.122 ns | 1.624 / 1.124 ns | 1.754 / 1.225 ns, 1.601 / 1.082 ns |
| Clock checks (register clock slew, port skew func / largest) | 150 ps, 0.5 / 1.2 ns | 107 ps, 0.152 / 0.308 ns | 104 ps, 0.258 / 0.295 ns | 104 ps, 0.284 / 0.328 ns; 106 ps, 0.248 / 0.300 ns |
| Slew, capacitance, fanout | Liberty and SDC | pass (19 of 19) | pass (19 of 19) | pass (19 of 19) on both |
| Antenna, DRC, LVS | clean | pass, 0, pass | pass, 0, pass | pass, 0, pass on both |
| Static IR drop, worst rail | 3% | 0.46 mV (0.04%) | 0.92 mV (0.08%) | 0.92 mV (0.08%), 0.56 mV (0.05%) |
| Router violations | 0 | 0 | 0 | 0, 0 |
| Global-route overflow at full capacity, before detailed routing / fresh route of the final placement (`make overflow-check`) | none | 0 / 0 | 0 / 0 | 0 / 0 on both |
| Scan shift through every chain, four-state reset check, on the final netlist | pass | pass (8 chains), pass | pass (8 chains), pass | pass on both |
| RTL register comparison, equivalence with synthesis (sign-off `rtl`, `equiv`) | all, proved | pass (7 of 7, 6 of 6) | pass (7 of 7, 6 of 6) | pass on both |
| Final netlist against the RTL through the placed one (`make eq-final`) | proved | EQUIVALENT | EQUIVALENT | EQUIVALENT on both |
| test_cycles / burst_cycles | 128 / 50,000 | 128 / 29,346 | 128 / 29,346 | 128 / 29,346 on both |
| Mutants caught, all / control | 85% / 70% | 100% / 90% | 100% / 90% | 100% / 90% on both |
| Coverage, lines and branches | 90% | 98.7% / 97.3% | 98.7% / 97.3% | 98.7% / 97.3% on both |
| Region density at the start of placement, worst region (`make check_floorplan`) | 65% (floorplan) | 60.9% (gutter beside strip S), pass | 72.2% (gutter beside strip S), pending | 62.4%, pass; 70.3%, pending |
| Start utilization | 47% / at most 56% | 47.38% | 51.43% | 47.06%, 51.08% |
| Die area (outline goal) | 8,677,000 to 8,765,000 / 8,460,000 to 8,546,000 um2 | 8,721,262 um2 | 8,503,226 um2 | the same |
| Pins: north, south and west unchanged, east moved by the cut; every pin as in release 1.3 (`make compare-abstracts`) | exact | pass (146 pins and SIZE as in release 1.3) | pass (cut 90.410 um), pass | pass, pass |
| Power on the workload (sign-off `power`) | | 41.0 mW | 40.8 mW | 41.4 mW, 40.7 mW |

Still open: the narrow outline's gutter beside strip S starts placement at 72.2% in run 034 (70.3%
in release 1.5), against the floorplan's 65%. Channel B's added height of release 1.4 comes out of
channel A, and the narrow outline has no east column to take channel A's spill; channel B at 29
gcells on release 1.6's netlist took channel A to 65.5% as well (runs/033_release_1.6_layout.rst),
so the miss stands in signoff/pending, where the floorplan check reads it and reports the item as
pending. Sign-off's DRC does not check density, so the top fills the chip and checks density with
the block in place (doc/integration.rst, section Metal fill and density). The clocks' mean
arrivals, insertion delays and port timing move with the new trees, so the top balances its
interface registers and times its boundary again with release 1.6's views (doc/integration.rst).
`bdu`'s hold at the fast corner is 36 ps, 3 ps above its goal (90 ps in release 1.5); the cause was
not looked for. The demand at channel B's east mouth moved by over 100 wires between placements of
near-identical netlists before the report unit was fenced (runs/033_release_1.6_layout.rst), so
the narrow outline's route has less margin there than `bdu`'s. The crosstalk check is a bound, not
a simulation: every neighbour switches at the worst moment, and the receivers' noise immunity is
left out (doc/flow.rst, section Crosstalk). Two mutants survive (`bdu_acq.sv:924`,
`bdu_cancel.sv:216`), which doc/verification.rst gives as equal at the ports in functional
operation; only the second is proved so. `cancel_skipped` can no longer count from the ports, since
a peak that far behind is given up before it is tracked, and no run reaches the give-up of a window
in its offer (`bdu_acq.sv:184` to `186`). ECO cells are sometimes still legalized far from where a
step put them, for a cause not found.

Releases 1.5 (tag v1.5, runs 031 and 032) and 1.4 (tag v1.4, runs 029 and 030) delivered the same
revisions from their own RTL; release 1.3 (tag v1.3, runs 026 and 027) delivered the ECO revisions `bdu_si` and `bdu_narrow_si`.
To rebuild a release, `git checkout` its tag and `make signoff`. Release 1.2 (tag v1.2, run 025)
and release 1.1 (tag v1.1, run 023) delivered the flow's layouts; release 1.0 (tag v1.0, run 021)
the layouts of run 020.

## Hand-off views

`make handoff` writes, for each of the two revisions, into build/handoff/REVISION/: GDS, the LEF
abstract, Liberty and SPEF at the slow, typical and fast corners, the netlist, the SDC of both
modes and a manifest with checksums and the commit, from the final database alone. The top takes
build/handoff/bdu/ and build/handoff/bdu_narrow/, and balances its interface registers to the
clocks' mean arrivals of release 1.6 (doc/integration.rst, section What the top balances).
`make compare-abstracts` holds the narrow revision's pins to the full one's and each revision's abstract
to the pin table of release 1.3's delivered abstract (tests/cases/pins/), and `make liberty-check`
compares each Liberty with timing on the routed database (doc/integration.rst). Release 1.6 (tag
v1.6) is run 035, on the layouts of run 034. Release 1.5 (tag v1.5) is run 032, on the layouts of run
031. Release 1.4 (tag v1.4) is run 030, on the layouts of run 029. Release 1.3 (tag v1.3) is run
027, on the layouts of runs 024 and 026; release 1.2 (tag v1.2) is run 025, on the layouts of run 024; release 1.1 (tag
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
    make count-check  # runs recent, wrapped and wrapped_cancel (counts past 2^24 and across 2^32), count testbench
    make scan-check x-check  # scan shift through every chain and the four-state reset check, final netlists
    make routed-picture  # doc/bdu_routed.png, from the final bdu

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, with their versions and the steps
that each runs, are listed in tools/README.rst.
