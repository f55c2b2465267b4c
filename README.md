# BDU, 406 MHz distress-beacon burst decoder

The BDU finds, tracks and decodes 406 MHz distress-beacon bursts in a stream of baseband samples,
subtracts each decoded burst from its sample buffer and searches again, so that a weaker burst
under a stronger one can be decoded too. It is a flat block in IHP SG13G2 at 90 MHz (`clk`) with a
configuration ring on `ring_clk`, twelve 2048x64 SRAMs in four columns by three strips, 12
correlator lanes, an eight-entry burst table and a BCH(250,202) decoder. A narrow revision,
`bdu_narrow`, is the same netlist in an outline 2.5% narrower.

![Routed block, run 024](doc/bdu_routed.png)

The plan and specification are in doc/plan.rst, the ports and registers in doc/interface.rst, the
floorplan and flow in doc/flow.rst, the integration notes in doc/integration.rst, the test plan in
doc/verification.rst and the review table in doc/design_review.rst. Run records are in runs/.

## Status

**Release 1.2** (tag v1.2, run 025, runs/025_release.rst): SIGNOFF PASS on both levels with the
release bars, on the layouts of run 024 (runs/024_trees_by_band.rst), and every project check of
that run passed, so both revisions are signed off against the specification's targets. One target
of the flow is open: no global-route overflow at full capacity before detailed routing. It is
missed by 29 and 64 gcell-edge tracks, which the detailed router routes clean, and stands in
signoff/pending (`make overflow-check`) after the attempts of run 024.

The figures below are those of run 024 (`make signoff` at commit b6c5e3d, exit 0, with --record):
the flow of commit b6c5e3d, the bench of commit 27aa0c4 and the RTL of commit 5be116e; run 025
repeated them exactly with the bench of commit 31c5612. Release 1.1 (tag v1.1, run 023) is `make
release` at commit 4fe4add on the layouts of run 022, with the hand-off views rebuilt after a fix to
their script (commit 8ee7657); release 1.0 (tag v1.0, run 021) was made on the layouts of run 020.

| Target | Limit | bdu | bdu_narrow |
|---|---|---|---|
| Setup and hold, func and shift, slow, typical and fast | met | met (slack, 42 of 42) | met (slack, 42 of 42) |
| Worst setup / hold slack at sign-off | >= 0 | 0.591 / 0.033 ns | 0.975 / 0.085 ns |
| Main-clock insertion delay, latest register, slow corner, extracted (`make insertion-check`) | 3.0 ns | 2.830 ns (pass) | 2.768 ns (pass) |
| Insertion delay at the typical / fast corner | | 1.824 / 1.238 ns | 1.774 / 1.255 ns |
| Clock checks (register clock slew, port skew) | 150 ps, 0.5 ns | pass: 116 ps, 0.354 ns | pass: 125 ps, 0.323 ns |
| Slew, capacitance, fanout | Liberty and SDC | pass (19 of 19) | pass (19 of 19) |
| Antenna | ratio 200 | pass | pass |
| DRC, LVS | clean | 0 violations (3 of 3) / pass (10 of 10) | 0 violations (3 of 3) / pass (10 of 10) |
| Static IR drop, each rail | 3% | 0.53 mV (0.04%) | 2.06 mV (0.17%) |
| Router violations | 0 | 0 | 0 |
| Global-route overflow before detailed routing, adjusted / full tracks (`make overflow-check`) | none at full capacity | 4,279 / 29 (miss, pending) | 6,886 / 64 (miss, pending) |
| RTL register comparison (sign-off `rtl`) | all | pass (7 of 7) | pass (7 of 7) |
| Equivalence of the final netlist with the synthesized one (sign-off `equiv`) | proved | pass (6 of 6) | pass (6 of 6) |
| Final netlist against the RTL, through the placed netlist (`make eq-final`) | proved | EQUIVALENT in both steps | EQUIVALENT in both steps |
| test_cycles / burst_cycles | 128 / 50,000 | 128 / 29,346 | same |
| Mutants caught | 85% | 100% of all, 85% of control mutants (run 025; 96.7% in run 024) | same bench |
| Coverage, lines and branches | 90% | 98.9% / 97.7% | same |
| Start utilization | 47% / at most 56% | 47.00% | 51.01% |
| Die area (outline goal) | 8,677,000 to 8,765,000 / 8,460,000 to 8,546,000 um2 | 8,721,262 um2 | 8,503,226 um2 |
| Signals through the gutter beside strip M | 511 (40% of the built gutter's free tracks) | 233 (pass) | 230 (pass) |
| North, south and west pins unchanged, east pins moved by the cut | exact | pass (abstracts of run 024, cut 90.410 um) | |
| Power on the workload (sign-off `power`) | | 41.8 mW | 41.5 mW |

Still open, in signoff/pending: global-route overflow at full capacity, 29 and 64 gcell-edge tracks, along the
strips' edges beside the gutter's mouths on channel B, which the detailed router routes clean.
Run 024 took it from 37 and 803 with reset and test-enable trees built by band and repeaters on
the nets that cross strip M far from the gutter; what remains needs more horizontal room in
channel B at the gutter's mouth, a floorplan change not tried. The flow's timer warns of crosstalk
on the reset tree's root net, which sign-off does not judge. Three mutants survive
(`bdu_acq.sv:890`, `bdu_cancel.sv:216`, `bdu_seq.sv:456`), which doc/verification.rst gives as
equal at the ports in functional operation; only the second is proved so.

## Hand-off views

`make handoff` writes, for each revision, into build/handoff/BLOCK/: GDS, the LEF abstract, Liberty
and SPEF at the slow, typical and fast corners, the netlist, the SDC of both modes and a manifest
with checksums and the commit, from the final database alone. `make compare-abstracts` holds the
narrow revision's pins to the full one's, and `make liberty-check` compares each Liberty with
timing on the routed database (doc/integration.rst). Release 1.2 (tag v1.2) is run 025, on the
layouts of run 024; release 1.1 (tag v1.1) is run 023, on those of run 022.

## Use

    make ci          # the checks that CI runs (the test command)
    make place       # synthesis and placement of both outlines
    make gds         # both outlines to GDS
    make signoff     # everything from the checkout, then the sign-off command (--record) and own checks
    make release     # the same with the sign-off command's release bars, against the committed record
    make handoff     # the hand-off views of both revisions from their final databases
    make model       # the Murphi models of the sample buffer
    make mbist-fault-check  # the self-test on our own SRAM model, fault-free and with a coupling fault

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, with their versions and the steps
that each runs, are listed in tools/README.rst.
