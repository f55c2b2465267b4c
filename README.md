# BDU, 406 MHz distress-beacon burst decoder

The BDU finds, tracks and decodes 406 MHz distress-beacon bursts in a stream of baseband samples,
subtracts each decoded burst from its sample buffer and searches again, so that a weaker burst
under a stronger one can be decoded too. It is a flat block in IHP SG13G2 at 90 MHz (`clk`) with a
configuration ring on `ring_clk`, twelve 2048x64 SRAMs in four columns by three strips, 12
correlator lanes, an eight-entry burst table and a BCH(250,202) decoder. A narrow revision,
`bdu_narrow`, is the same netlist in an outline 2.5% narrower.

![Routed block, run 020](doc/bdu_routed.png)

The plan and specification are in doc/plan.rst, the ports and registers in doc/interface.rst, the
floorplan and flow in doc/flow.rst, the integration notes in doc/integration.rst, the test plan in
doc/verification.rst and the review table in doc/design_review.rst. Run records are in runs/.

## Status

**Release 1.0: SIGNOFF PASS on both levels with the release bars** (run 021,
runs/021_release.rst, tag v1.0), and SIGNOFF PASS with `--record` in run 020 (commit c351076). One
target of the specification is still missed: the main-clock insertion delay of `bdu` is 3.138 ns
against 3.0 ns at the slow corner (`make insertion-check`, a project check that the sign-off
command does not make), so `make signoff` itself ends with an error, and the item stands in
signoff/pending with the final netlists' equivalence check, which gives no verdict.

The figures below are those of run 020 (runs/020_detour_repeaters.rst): the flow of commit
9a33818, the bench of commit 27aa0c4 and the RTL of commit 5be116e (e205bd7 with two wires of the
BCH decoder renamed; synthesis gives the same netlist). The build folder was empty at the start of
the session that made them; `make signoff` at commit c351076 found every stage current by its
content stamps and ran each level through a whole sign-off run with `--record`, with the project's
checks beside them. What is still open stands in signoff/pending with its figure and cause.

| Target | Limit | bdu | bdu_narrow |
|---|---|---|---|
| Setup and hold, func and shift, slow, typical and fast | met | met (slack, 42 of 42) | met (slack, 42 of 42) |
| Worst setup / hold slack at sign-off | >= 0 | 0.097 / 0.054 ns | 0.713 / 0.009 ns |
| Main-clock insertion delay, latest register, slow corner, extracted (`make insertion-check`) | 3.0 ns | 3.138 ns, 58 pins over (miss) | 2.964 ns (pass) |
| Insertion delay at the typical / fast corner | | 2.043 / 1.401 ns | 1.947 / 1.365 ns |
| Clock checks (register clock slew, port skew) | 150 ps, 0.5 ns | pass (16 of 16) | pass (16 of 16) |
| Slew, capacitance, fanout | Liberty and SDC | pass (19 of 19) | pass (19 of 19) |
| Antenna | ratio 200 | pass | pass |
| DRC, LVS | clean | 0 violations (3 of 3) / pass (10 of 10) | 0 violations (3 of 3) / pass (10 of 10) |
| Static IR drop, each rail | 3% | 0.69 mV (0.06%) | 2.11 mV (0.18%) |
| Router violations | 0 | 0 | 0 |
| Global-route overflow before detailed routing, adjusted / full tracks | none at full capacity | 6,906 / 37 (miss) | 12,832 / 803 (miss) |
| RTL register comparison (sign-off `rtl`) | all | pass (7 of 7; 118 of 42,885 points by 20,000 random cycles) | pass (7 of 7) |
| Equivalence of the final netlist with the synthesized one (sign-off `equiv`) | proved | pass (6 of 6) | pass (6 of 6) |
| test_cycles / burst_cycles | 128 / 50,000 | 128 / 29,346 | same |
| Mutants caught | 85% | 96.7% of all, 85% of control mutants (bench of commit 27aa0c4) | same bench |
| Coverage, lines and branches | 90% | pass (3 of 3) | pass (3 of 3) |
| Start utilization | 47% / at most 56% | 47.00% | 51.01% |
| Die area (outline goal) | 8,677,000 to 8,765,000 / 8,460,000 to 8,546,000 um2 | 8,721,262 um2 | 8,503,226 um2 |
| Signals through the gutter beside strip M | 511 (40% of the built gutter's free tracks) | 233 (pass) | 230 (pass) |
| North, south and west pins unchanged, east pins moved by the cut | exact | pass (abstracts of run 020, cut 90.410 um) | |
| Power on the workload (sign-off `power`) | | 42.0 mW | 41.6 mW |

Still open: the main-clock insertion delay of `bdu` (0.138 ns over at 58 read-data registers of
banks 1, 5 and 8, after four attempts recorded in runs 013 to 019; routed clock nets that the
router takes round the SRAM strips add up to 0.6 ns to the tree stage's estimate), global-route
overflow at full capacity over strip M (the detailed router routes it clean), and the equivalence
check of the final netlists against the RTL (`make eq-final`), which gives no verdict on netlists
with copies of the clock gates (tools/README.rst); sign-off's own `equiv` proves each final netlist
equal to the synthesized one, and CI proves the placed netlists equal to the RTL. The release run
(run 021) ran the sign-off command with `--release` on both levels against the committed record.

## Hand-off views

`make handoff` writes, for each revision, into build/handoff/BLOCK/: GDS, the LEF abstract, Liberty
and SPEF at the slow, typical and fast corners, the netlist, the SDC of both modes and a manifest
with checksums and the commit, from the final database alone. `make compare-abstracts` holds the
narrow revision's pins to the full one's, and `make liberty-check` compares each Liberty with
timing on the routed database (doc/integration.rst). Release 1.0 (tag v1.0) is run 021.

## Use

    make ci          # the checks that CI runs (the test command)
    make place       # synthesis and placement of both outlines
    make gds         # both outlines to GDS
    make signoff     # everything from the checkout, then the sign-off command (--record) and own checks
    make release     # the same with the sign-off command's release bars, against the committed record
    make handoff     # the hand-off views of both revisions from their final databases
    make model       # the Murphi models of the sample buffer

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, with their versions and the steps
that each runs, are listed in tools/README.rst.
