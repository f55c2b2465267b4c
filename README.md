# BDU, 406 MHz distress-beacon burst decoder

The BDU finds, tracks and decodes 406 MHz distress-beacon bursts in a stream of baseband samples,
subtracts each decoded burst from its sample buffer and searches again, so that a weaker burst
under a stronger one can be decoded too. It is a flat block in IHP SG13G2 at 90 MHz (`clk`) with a
configuration ring on `ring_clk`, twelve 2048x64 SRAMs in four columns by three strips, 12
correlator lanes, an eight-entry burst table and a BCH(250,202) decoder. A narrow revision,
`bdu_narrow`, is the same netlist in an outline 2.5% narrower.

![Routed bdu_si, the delivered full revision, run 026](doc/bdu_si_routed.png)

The plan and specification are in doc/plan.rst, the ports and registers in doc/interface.rst, the
floorplan and flow in doc/flow.rst, the integration notes in doc/integration.rst, the test plan in
doc/verification.rst and the review table in doc/design_review.rst. Run records are in runs/.

## Status

**Release 1.3** (tag v1.3, runs/027_release.rst): SIGNOFF PASS on all four levels with the
release bars. The delivered revisions are `bdu_si` and `bdu_narrow_si`, the released layouts of
run 024 after a crosstalk ECO (runs/026_crosstalk_eco.rst): a switching neighbour could couple a
glitch of up to 0.42 of the supply onto the test-enable tree and 0.26 onto the reset tree of the
released `bdu`, which sign-off does not judge. The ECO routes 36 and 26 reset and test-control nets
again under a wider rule, sizes up 12 and 9 of their drivers and adds 36 and 11 hold buffers; the
project's crosstalk check (`make crosstalk-check`) then finds at most 0.17 of the supply against a
budget of 0.20. The released revisions `bdu` and `bdu_narrow` still sign off and still rebuild from
the flow exactly, but carry that hazard, which stands in signoff/pending; they are not delivered.

One `make -j2 signoff THREADS=8` from a clean checkout of commit 1cafc8a (run 028,
runs/028_clean_checkout.rst) built all four levels to GDS, byte for byte the layouts of runs 026
and 027, gave SIGNOFF PASS on each with `--record`, wrote a record equal to the committed one, and
every project check passed, the crosstalk check of the ECO revisions included.

The figures below are those of run 026 (`make signoff` at commit 9600785, with the ECO levels'
sign-off run again alone at commit 2733587 after they ran out of memory beside the released ones),
which run 028 reproduced:
the RTL of commit 5be116e, the bench of commit 65512a3, the flow of commit b6c5e3d for the released
layouts and the ECO of commit 9600785. Release 1.2 (tag v1.2, run 025) and release 1.1 (tag v1.1, run 023) delivered the
released revisions; release 1.0 (tag v1.0, run 021) the layouts of run 020.

| Target | Limit | bdu_si | bdu_narrow_si | bdu (released) | bdu_narrow (released) |
|---|---|---|---|---|---|
| Sign-off verdict (run 026) | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | PASS, 29 checks | PASS, 29 checks |
| Worst setup / hold slack at sign-off | >= 0 | 0.572 / 0.048 ns | 0.974 / 0.088 ns | 0.591 / 0.033 ns | 0.975 / 0.085 ns |
| Setup and hold, func and shift, slow, typical and fast | met | met (42 of 42) | met (42 of 42) | met (42 of 42) | met (42 of 42) |
| Peak glitch on reset / test-control nets (`make crosstalk-check`) | 0.20 of the supply | 0.105 / 0.166 | 0.110 / 0.171 | 0.264 / 0.416 (miss, pending) | 0.209 / 0.333 (miss, pending) |
| Clock delta delay, late plus early, slow | 0.165 ns | 0.102 ns | 0.098 ns | 0.101 ns | 0.086 ns |
| Main-clock insertion delay, latest register, slow, extracted (`make insertion-check`) | 3.0 ns | 2.839 ns | 2.767 ns | 2.830 ns | 2.768 ns |
| Insertion delay at the typical / fast corner | | 1.831 / 1.238 ns | 1.775 / 1.256 ns | 1.824 / 1.238 ns | 1.774 / 1.255 ns |
| Clock checks (register clock slew, port skew) | 150 ps, 0.5 ns | 116 ps, 0.350 ns | 125 ps, 0.323 ns | 116 ps, 0.354 ns | 125 ps, 0.323 ns |
| Slew, capacitance, fanout | Liberty and SDC | pass (19 of 19) | pass (19 of 19) | pass (19 of 19) | pass (19 of 19) |
| Antenna, DRC, LVS | clean | pass, 0, pass | pass, 0, pass | pass, 0, pass | pass, 0, pass |
| Static IR drop, worst rail | 3% | 0.53 mV (0.04%) | 2.14 mV (0.18%) | 0.53 mV (0.04%) | 2.06 mV (0.17%) |
| Router violations | 0 | 0 | 0 | 0 | 0 |
| Global-route overflow at full capacity (`make overflow-check`) | none | 47 (miss, pending) | 86 (miss, pending) | 29 (miss, pending) | 64 (miss, pending) |
| ECO against the released layout (sign-off `frozen`) | only what the ECO changes | pass (8 of 8) | pass (8 of 8) | | |
| ECO netlist against the released final netlist (`make eq-eco`) | proved | EQUIVALENT | EQUIVALENT | | |
| RTL register comparison, equivalence with synthesis (sign-off `rtl`, `equiv`) | all, proved | pass | pass | pass | pass |
| Final netlist against the RTL through the placed one (`make eq-final`) | proved | | | EQUIVALENT | EQUIVALENT |
| test_cycles / burst_cycles | 128 / 50,000 | 128 / 29,346 | same | same | same |
| Mutants caught, all / control | 85% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% |
| Coverage, lines and branches | 90% | 98.9% / 97.7% | same | same | same |
| Start utilization | 47% / at most 56% | 47.00% | 51.01% | 47.00% | 51.01% |
| Die area (outline goal) | 8,677,000 to 8,765,000 / 8,460,000 to 8,546,000 um2 | 8,721,262 um2 | 8,503,226 um2 | 8,721,262 um2 | 8,503,226 um2 |
| Pins: north, south and west unchanged, east moved by the cut; ECO pins as released | exact | pass | pass (cut 90.410 um) | pass | pass (cut 90.410 um) |
| Power on the workload (sign-off `power`) | | 41.8 mW | 41.5 mW | 41.8 mW | 41.5 mW |

Still open, in signoff/pending: global-route overflow at full capacity on every level, along the
strips' edges beside the gutter's mouths on channel B, which the detailed router routes clean; the
cure left is more room in channel B, a floorplan change not tried. The ECO revisions' figures come
from a fresh global route of their final placement, the released ones' from the flow before
detailed routing. Against the released layouts the ECO leaves the insertion delay of `bdu_si` 9 ps
later and the SRAM branch's advance of `bdu_narrow_si` 14 ps smaller at the slow corner (the
router moved wires beside clock nets), both well inside their limits. Holding the clock nets'
wires in place during the ECO was tried in run 028 and made the insertion delay later still (41 and
11 ps against released), since the router then laid the rerouted neighbours against the clock
trunks; it was not kept. Three mutants survive
(`bdu_acq.sv:890`, `bdu_cancel.sv:216`, `bdu_seq.sv:456`), which doc/verification.rst gives as
equal at the ports in functional operation; only the second is proved so. Mutant
`bdu_stream.sv:100` is equal too, and `make mutant-proof` proves it on its unit; the sign-off
command's own proof of it stops at a CPU-time limit under load, so a loaded run can count it as a
survivor (96.7%), as a clean-checkout run of commit 7d6c654 did on `bdu_narrow`. In runs 026, 027
and 028 the command proved it equal on all four levels (100% / 85% on each).

## Hand-off views

`make handoff` writes, for each of the four levels, into build/handoff/LEVEL/: GDS, the LEF abstract,
Liberty and SPEF at the slow, typical and fast corners, the netlist, the SDC of both modes and a
manifest with checksums and the commit (for `bdu_si` and `bdu_narrow_si` it names the ECO), from
the final database alone. The top takes build/handoff/bdu_si/ and build/handoff/bdu_narrow_si/.
`make compare-abstracts` holds the narrow revision's pins to the full one's, `make
eco-compare-abstracts` does the same for the ECO revisions and holds each to its released revision,
and `make liberty-check` compares each Liberty with timing on the routed database
(doc/integration.rst). Release 1.3 (tag v1.3) is run 027, on the layouts of runs 024 and 026;
release 1.2 (tag v1.2) is run 025, on the layouts of run 024; release 1.1 (tag v1.1) is run 023.

## Use

    make ci          # the checks that CI runs (the test command)
    make place       # synthesis and placement of both outlines
    make gds         # both outlines to GDS
    make eco         # the crosstalk ECO revisions from the released final databases
    make crosstalk-check  # peak glitch and clock delta delay on all four levels
    make signoff     # everything from the checkout, then the sign-off command (--record) and own checks
    make release     # the same with the sign-off command's release bars, against the committed record
    make handoff     # the hand-off views of the four levels from their final databases
    make model       # the Murphi models of the sample buffer
    make mbist-fault-check  # the self-test on our own SRAM model, fault-free and with a coupling fault
    make mutant-proof  # the unit proof that mutant bdu_stream.sv:100 is equal

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, with their versions and the steps
that each runs, are listed in tools/README.rst.
