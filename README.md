# BDU, 406 MHz distress-beacon burst decoder

The BDU finds, tracks and decodes 406 MHz distress-beacon bursts in a stream of baseband samples,
subtracts each decoded burst from its sample buffer and searches again, so that a weaker burst
under a stronger one can be decoded too. It is a flat block in IHP SG13G2 at 90 MHz (`clk`) with a
configuration ring on `ring_clk`, twelve 2048x64 SRAMs in four columns by three strips, 12
correlator lanes, an eight-entry burst table and a BCH(250,202) decoder. A narrow revision,
`bdu_narrow`, is the same netlist in an outline 2.5% narrower.

![Routed block, run 010](doc/bdu_routed.png)

The plan and specification are in doc/plan.rst, the ports and registers in doc/interface.rst, the
floorplan and flow in doc/flow.rst, the test plan in doc/verification.rst and the review table in
doc/design_review.rst. Run records are in runs/.

## Status

**Not signed off.** Both revisions reach GDS and a whole sign-off run each, and both end in
SIGNOFF FAIL. The RTL is not yet frozen. Every miss stands in signoff/pending with its figure.
The figures below come from the RTL and bench of commit c175971, the constraints of commit 6c75b30
and the flow of commit e5da610, sign-off runs bdu_full1 and narrow_full1 (runs/010_first_signoff.rst).

| Target | Limit | bdu | bdu_narrow |
|---|---|---|---|
| Setup and hold, func and shift, slow and fast | met | met (slack, 42 of 42) | met (42 of 42) |
| Worst setup / hold slack after the ECO stage | >= 0 | 0.070 / 0.089 ns | 0.235 / 0.097 ns |
| Main-clock insertion delay, slow corner | 3.0 ns | 3.297 ns (miss) | 3.215 ns (miss) |
| Register clock slew, typical corner | 150 ps | 187 ps (miss) | 238 ps (miss) |
| Port-register skew, slow corner | 0.5 ns | 0.611 ns (miss) | 0.586 ns (miss) |
| Antenna | ratio 200 | 1 net at 243 (miss) | 1 net at 401 (miss) |
| DRC, LVS | clean | pass, pass | pass, pass |
| Static IR drop, each rail | 3% | pass | pass |
| Router violations | 0 | 0 | 0 |
| test_cycles | 128 | 129 (miss) | 129 (miss) |
| burst_cycles | 50,000 | 29,346 | 29,346 |
| Mutants caught | 85% | 70% (miss) | 70% (miss) |
| Coverage, lines and branches | 90% | pass | pass |
| Start utilization | 47% / at most 56% | 47.01% | 51.03% |
| Signals through the gutter beside strip M | 150 | 251 (miss) | 197 (miss) |

Closed: the bench, coverage, equivalence, crossings, timing at every corner and mode, electrical
limits of bdu, power grid and IR drop, routing, DRC and LVS. Open: clock slew and port skew,
insertion delay, one antenna net in each outline, one SRAM clock pin's slew in bdu_narrow, the rtl
register check, mutants, test_cycles and the gutter count.

## Use

    make ci          # the checks that CI runs (the test command)
    make place       # synthesis and placement of both outlines
    make gds         # both outlines to GDS
    make signoff     # everything from the checkout, then the sign-off command and own checks
    make model       # the Murphi models of the sample buffer

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, with their versions and the steps
that each runs, are listed in tools/README.rst.
