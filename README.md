# BDU, 406 MHz distress-beacon burst decoder

The BDU finds, tracks and decodes 406 MHz distress-beacon bursts in a stream of baseband samples,
subtracts each decoded burst from its sample buffer and searches again, so that a weaker burst
under a stronger one can be decoded too. It is a flat block in IHP SG13G2 at 90 MHz (`clk`) with a
configuration ring on `ring_clk`, twelve 2048x64 SRAMs in four columns by three strips, 12
correlator lanes, an eight-entry burst table and a BCH(250,202) decoder. A narrow revision,
`bdu_narrow`, is the same netlist in an outline 2.5% narrower.

![Routed block, run 012](doc/bdu_routed.png)

The plan and specification are in doc/plan.rst, the ports and registers in doc/interface.rst, the
floorplan and flow in doc/flow.rst, the integration notes in doc/integration.rst, the test plan in
doc/verification.rst and the review table in doc/design_review.rst. Run records are in runs/.

## Status

**Not signed off.** The RTL is frozen at commit e205bd7 (doc/plan.rst, section RTL freeze). Both
revisions reach GDS and a whole sign-off run each with `--record` (run 012,
runs/012_second_signoff.rst): bdu from the flow of commit 45da683, bdu_narrow from that of commit
28ec861, the bench of commit f02a58b and the constraints of commit 6c75b30. Every miss stands in
signoff/pending with its figure and cause.

| Target | Limit | bdu | bdu_narrow |
|---|---|---|---|
| Setup and hold, func and shift, slow and fast | met | met (slack, 42 of 42) | met (42 of 42) |
| Worst setup / hold slack at sign-off | >= 0 | 1.250 / 0.029 ns | 0.523 / 0.092 ns |
| Main-clock insertion delay, slow corner (clock tree stage) | 3.0 ns | 3.320 ns (miss) | 3.402 ns (miss) |
| Register clock slew, typical corner | 150 ps | 126 ps | 640 ps, 30 pins (miss) |
| Port-register skew | 0.5 ns | pass | 0.618 ns (miss) |
| Slew, capacitance, fanout | Liberty and SDC | 1 pin over (miss) | 6 pins over (miss) |
| Antenna | ratio 200 | pass | pass |
| DRC, LVS | clean | pass, pass | pass, pass |
| Static IR drop, each rail | 3% | 0.06% (pass) | 0.05% (pass) |
| Router violations | 0 | 0 | 0 |
| RTL register comparison | all | 9 of 13,101 differ (miss) | 9 of 13,101 differ (miss) |
| test_cycles | 128 | 128 | 128 |
| burst_cycles | 50,000 | 29,346 | 29,346 |
| Mutants caught | 85% | pass (27 of 30 on the bench's own run) | pass |
| Coverage, lines and branches | 90% | 98.9% / 97.7% | pass |
| Start utilization | 47% / at most 56% | 47.00% | 51.01% |
| Signals through the gutter beside strip M | 150 | 233 (miss) | 230 (miss) |

Closed: the bench and its figures, mutants, coverage, equivalence, crossings, timing at every
corner and mode, antennas, power grid and IR drop, routing, scan shift through all chains, and
in bdu the clock checks. Open: one slew pin in bdu and six in bdu_narrow, the clock slew and port
skew of bdu_narrow, the insertion delay, nine BCH registers in the RTL register comparison, and
the gutter count. Sign-off verdicts: bdu SIGNOFF OPEN (27 checks passed; open: rtl, electrical), bdu_narrow
SIGNOFF FAIL (26 passed; failed: clocks, which was added to the pending list after the run;
open: rtl, electrical). Power on the workload: 40.0 mW in bdu, 39.5 mW in bdu_narrow.

## Use

    make ci          # the checks that CI runs (the test command)
    make place       # synthesis and placement of both outlines
    make gds         # both outlines to GDS
    make signoff     # everything from the checkout, then the sign-off command and own checks
    make model       # the Murphi models of the sample buffer

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, with their versions and the steps
that each runs, are listed in tools/README.rst.
