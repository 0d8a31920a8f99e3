Release history
===============

Each release of Colobus-CHNL, newest first, with its verdict, what it changed and why, and what stayed open. The
current release's note is in the README. Figures name the run that made them, whose record is in ``runs/``.

Release 1.3
-----------

Release 1.3 is commit ffea866. It changes the base layers of the layout twice, with no RTL change: the dsp_clk tree
loses the repeaters that stood between its levels, and spare cell groups go in for later metal-only ECOs. The
targets, constraints and checks are those of release 1.2, except that the shift mode's hold exception from hclk into
dsp_clk now starts at hclk's flip-flops only, which times more paths, and release 1.2 still builds from its own
commit.

What changed, and why. In release 1.2 the repair of every clock wire over 50 um after the tree was built put 65
buffers between the trunk's levels and moved the dsp_clk registers from 507 to 643 ps at SS, and the same call ran
again after each round of group moves. The specification now derives a budget for the tree (*Architecture*, Clock
tree): 389 ps at SS from the clock pin's place, the 404 um path on M6 and M7, the delay per um of the LVT buffers, the
levels of 17,481 registers and the clock gates. The tree is built of LVT buffers, its leaves gather registers from up
to 60 um, and only a clock net that misses 75 ps of slew at SS gets repeaters, never between the tree's own levels.
The SRAM groups, the port groups, the SRAMs' gates and the chain order after the tree are kept. The flatter tree put
the registers that capture the delay line's read data back beside those that launch into the SRAMs, and hold buffers
fell from 1,655 to 269. The spare cells stand in 89 groups of 25 on a 27 um grid derived from an ECO wire's reach
(*Architecture*, Floorplan): NAND2, NOR2, inverters, AOI22, OAI22, XOR2, AO22 as a 2:1 mux, buffers, a scan flop of
each threshold flavour and two tie cells, 1.6% of the standard-cell area, with inputs tied, outputs open, held by
dont_touch and off the chains and the tree. ``make spare_cells`` lists them and the views carry the list. Every scan
chain now ends on dsp_clk, and ``make output_hold`` times every output's hold at FF in both modes (DR-16). The
equivalence step is called ``make equivalence``.

Verdict. Run signoff-8 (whole ``make signoff`` with ``--record`` on a clean checkout of ffea866): ``SIGNOFF PASS``,
28 checks passed, ``make signoff: PASS``, with the own checks, ``make output_hold``, the scan shift simulation and the
four-state reset check passing. The release bars (``make signoff SIGNOFF_ARGS=--release``): ``SIGNOFF PASS``, 29
checks passed, the 33 record items within their tolerance, ``make signoff: PASS``. The recorded run's build was lost
when the machine stopped before the release bars ended on it, so they ran on a rebuild of the same checkout, which
wrote the same final DEF (SHA-256 5b0d69410faa...) and the same 31 figures. ``make integration-check`` passed on the
views of both builds (640 port checks, largest difference -18.5 ps), and its case failed with 9 findings as it
should. The runs are recorded in ``runs/signoff_8.rst``, the layout in ``runs/route_8.rst``.

=========================================  ==============================  ==============================
Figure                                     Release 1.2 (route-7,           Release 1.3 (route-8,
                                           signoff-7)                      signoff-8)
=========================================  ==============================  ==============================
dsp_clk registers' mean arrival,           612, 418, 308 ps                364, 265, 209 ps
SS, TT, FF (sign-off)
hclk registers' mean arrival, SS, TT, FF   339, 233, 173 ps                212, 156, 124 ps
(sign-off)
dsp_clk arrivals at SS, late: min, 5th     611, 614, 744, 787 ps           376, 384, 400, 405 ps
and 95th percentile, max (own report)
Clock network power                        3.17 mW                         2.91 mW
Power on the workload run at TT            53.28 mW                        53.01 mW
Macros                                     42.02 mW                        42.02 mW
Hold buffers: scan shift                   422                             176
Hold buffers: functional dsp_clk           1,211                           90
Hold buffers: SRAM inputs                  4                               1
Hold buffers: ports, several classes       12, 6                           2, 0
Hold buffers, total                        1,655                           269
Spare cells                                none                            89 groups, 2,225 cells, 262 um2
Placed standard cells                      107,288                         107,609
Worst setup at SS, worst hold at FF        +35.9, +11.5 ps                 +41.8, +11.1 ps
(sign-off)
Worst output hold at FF, func and shift    +54.3, +43.1 ps                 +56.6, +56.6 ps
(sign-off)
=========================================  ==============================  ==============================

The clock arrivals are sign-off's means of early and late arrivals at the registers. The spread comes from
``make tree_report`` on the routed layout, route-7's measured again on release 1.2's build.

The targets of the release were met. The dsp_clk registers' mean arrival at SS is 364.4 ps in sign-off, under both
480 ps and the budget's 389.1 ps, and 265.3 and 209.4 ps at TT and FF. Clock-pin slew at TT is 30 ps at the
registers in sign-off and at most 49.2 ps at the SRAMs' clock pins in ``make tree_report`` (limit 60). Clock network
power is 2.91 mW against 3.17. Every output holds at FF by at least +56.6 ps in sign-off and +34.3 ps in
``make output_hold``, in both modes. Of release 1.2's bars: worst setup +41.8 ps at SS (at least +15), worst hold
+32.7 ps at SS and +11.1 ps at FF in both modes (at least +5), 53.01 mW in total and 42.02 mW in the macros (at most
58 and 45), 269 hold buffers (at most 2,000), ``make port_clocks`` within 12.5, 9.1 and 7.0 ps for dsp_clk (at most
30), static drop 1.21% on VSS and 1.06% on VDD (at most 3%), straps at most 21.8% of a layer's tracks (at most 25%),
the read rule at five cells (at most six), 107,609 placed cells against the ceiling of 157,500 and the outline of
80,741 um2. The worst hold is now on ``rx_q[5]`` into its capture register, timed with the BUFx2 driver of the
specification; without any driver, as the views' own port timing reads it, that path misses by 4.9 ps at FF
(*Integration*, Clocks).

Open. ``signoff/pending`` is empty. The review of the release's changes found six items (``doc/design_review.rst``,
DR-18 to DR-23), of which DR-18 was fixed in the tree stage and the others are covered by the specification or
listed: the SRAM clock pins read 77.7 ps of slew at SS, driven by their gates 2 um away (60 ps at TT applies); the
floorplan check samples the spares' reach coarsely; an ECO can clock a spare flop in metal only only within about
20 um of a suitable leaf; one SRAM group ended 21.2 ps past its aim. The rtl check proves 17,281 of 17,887 registers'
next states and rests the rest on 64 random runs, as before.

Release 1.2
-----------

Release 1.2 is commit fd8784b. It recovers power and area on release 1.1 with one RTL change and three changes of
the layout flow. The targets, constraints and checks are those of release 1.1, and release 1.1 still builds from its
own commit.

What changed, and why. Sign-off's power check of release 1.1 charged the 14 macros 2.69 mW each at every dsp_clk
edge, 37.67 mW in all, while their chip enables were high in 2.3% to 9.5% of the workload's cycles. Each SRAM wrapper
now clocks its macro through a ``clock_gate`` enabled by its chip enable (commit 3b69771). The clock tree stage sizes
each gate to drive the macro's clock pin and hangs it on the tree as the SRAM was hung, 95 ps ahead of the registers
that launch into it. The scan chains, stitched by placement before the tree exists, had neighbours on different
branches, and 4,307 of route-6's 5,265 hold buffers stood on scan inputs. A new stage after the tree orders each
chain by the cell that drives its flops' clocks (route-7: neighbours on different clock drivers fell from 7,407 to
779). Hold is repaired to margins taken from the flow's measured error against sign-off at FF, 8 ps on the estimated
wires and 6 ps on the routed layout, on top of the 8 ps uncertainty, and only where an endpoint misses. Placement no
longer buffers the FFT read nets, so the placed netlist that CI checks meets the read rule too.

Verdict. Run signoff-7 (whole ``make signoff`` with ``--record`` on a clean checkout of fd8784b): ``SIGNOFF PASS``,
28 checks passed, ``make signoff: PASS``. The release bars (``signoff run --release``) on the same build after it: ``SIGNOFF PASS``, 29 checks passed, the 33 recorded figures within their tolerance. ``make integration-check`` passed on that
build's views (640 port checks, largest difference -20.1 ps), and its case failed with 9 findings as it should.
Both runs are recorded in ``runs/signoff_7.rst``, the layout in ``runs/route_7.rst``.

=========================================  ==============================  ==============================
Figure                                     Release 1.1 (route-6,           Release 1.2 (route-7,
                                           signoff-6)                      signoff-7)
=========================================  ==============================  ==============================
Power on the workload run at TT            88.99 mW                        53.28 mW
Macros (38.00 mW of it fixed for IR)       77.53 mW                        42.02 mW
Sequential                                 5.43 mW                         5.45 mW
Clock network                              3.28 mW                         3.17 mW
Combinational                              2.75 mW                         2.65 mW
Leakage, included above                    1.84 mW                         1.84 mW
Macro clock edges, share of cycles         100%                            the chip enable's duty
Hold buffers: scan shift                   4,307                           422
Hold buffers: functional dsp_clk           709                             1,211
Hold buffers: SRAM inputs                  108                             4
Hold buffers: ports, several classes       55, 86                          12, 6
Hold buffers, total                        5,265                           1,655
Placed standard cells                      111,556                         107,288
dsp_clk registers' mean arrival,           549, 372, 273 ps                612, 418, 308 ps
SS, TT, FF (sign-off)
hclk registers' mean arrival, SS, TT, FF   355, 245, 183 ps                339, 233, 173 ps
Worst setup at SS, worst hold at FF        +26.8, +14.5 ps                 +35.9, +11.5 ps
(sign-off)
=========================================  ==============================  ==============================

The chip enables' duty is the same in both releases, since the accesses did not change:

=================  ======================================  ======================================
Macros             Chip enable high, whole workload run    Chip enable high, processed frames
=================  ======================================  ======================================
delay line, each   2.3%                                    11.6%
coefficients       2.5%                                    12.1%
FFT banks          7.1% to 7.5%                            41.4% to 43.6%
channel state      9.5%                                    42.1%
=================  ======================================  ======================================

The duty of each macro is counted by ``make macro_duty`` on the workload run. Over the processed frames, which a
continuous stream repeats, the macros' clock-edge power comes to 2.69 mW times the sum of the duties, about 11.9 mW
against 37.7 mW with free clocks. The gates therefore save about 25.8 mW in continuous operation, against the 35.5 mW
that sign-off's figures show on the workload run, whose configuration phase keeps the macros idle. This is an estimate
from the duty and the models' charge per edge, not a sign-off figure.

The targets of the release were met: macros 42.02 mW against 45, total 53.28 mW against 58, 422 scan-shift hold
buffers against 1,000, 1,655 hold buffers in all against 2,000, worst hold +11.5 ps against +5 in sign-off, worst
setup +35.9 ps against +15, dsp_clk's port registers within 15.9 ps of the registers' mean in ``make port_clocks``
against 30, and the read rule at five cells. The clock tree is about 63 ps deeper than route-6's at SS, mostly in
repeaters that the repair of long clock wires put between trunk levels, and hclk's port registers lie up to 67.0 ps
from their mean (limit 200 ps). Both were read and left as they are.

Open. ``signoff/pending`` is empty. The review of the release's changes found two items (``doc/design_review.rst``,
DR-16 and DR-17): no flow session times hold to the outputs, which sign-off reads at +43.1 ps on scan_out[7] in
shift at FF; and the post-tree hold margin is now derived from a measurement of route-7, since its first derivation
added two figures wrongly. The rtl check proves 17,279 of 17,887 registers' next states and rests the rest on 64
random runs, as before.

Release 1.1
-----------

Release 1.1 is commit 6711b29. It changes the layout flow and its reports, and none of the RTL, constraints or checks
of release 1.0.

What changed, and why. Release 1.0 left the port skew of dsp_clk open: its port registers sat 78.5 ps ahead of the
mean arrival of all dsp_clk registers at SS. The cause lay in the clock tree stage (``runs/route_6.rst``): the port
groups aimed at the registers' mean as it stood right after the tree was built, before the repair of the tree's long
wires moved it about 160 ps later, and the stage's estimates took their wire values from the LEF, 40 ps off the
routed tree. The estimates now forecast the extraction, so the routed mean lands within 4 ps of the estimate; the
groups aim at the mean taken again before each choice of level; the ECO stage levels each group against the mean of
all dsp_clk registers at SS and FF with trim buffers on the port branches alone. The flow's two-corner sessions no
longer repair hold at the ports, whose reference register took the slow latency at FF there, and a last stage repairs
hold at FF alone after the ECO. Hold buffers fell from 7,562 to 5,265, the port class from 293 to 55, and the worst
setup slack rose from +4.9 ps to +26.8 ps. Own reports were added: ``make tree_correlation`` and ``make worst_setup``.

Verdict. Run signoff-6 (whole ``make signoff`` with ``--record`` on a clean checkout of 6711b29): ``SIGNOFF PASS``, 28
checks passed, ``make signoff: PASS``. The release bars (``signoff run --release``) on the same build after it:
``SIGNOFF PASS``, 29 checks passed, the 33 recorded figures within their tolerance. ``make views`` ran inside
``make signoff``, and ``make integration-check`` passed on those views (640 port checks at SS and FF, largest
difference -20.1 ps). Both runs are recorded in ``runs/signoff_6.rst``.

Open. ``signoff/pending`` holds one row, for CI only: the placed netlist that CI checks has one FFT read path seven
cells deep (bit 29 of bank 5), which the ECO stage takes back to six; the routed netlist that sign-off reads passes.
The scan shift class is still the largest of the hold buffers (4,307).

Release 1.0
-----------

Release 1.0 is commit 809f893. It contains the RTL, the testbench and reference model, the constraints of both modes,
the flow from synthesis to GDS with its ECO stage, the sign-off configuration and the hand-off views that
``make views`` writes (``doc/integration.rst`` describes them for the integrator). From a clean checkout of that
commit, ``make signoff`` and ``make views`` ran once end to end in run signoff-5, whose verdict was ``SIGNOFF OPEN``
on the port skew of dsp_clk (78.5 ps at SS). A run of the release bars on that build gave no verdict, because it ended
unfinished. Release 1.0 is not signed off; release 1.1 replaces it.

RTL freeze
----------

The RTL was frozen at commit cd29e8f. From then on an RTL change needs a reason from a report, a review or a failing
test, and coverage runs in CI. These changes have been made since, each with its reason:

============  =========================================================================================
Commit        Change and reason
============  =========================================================================================
e3ecebd       The sweep clears the channel table when both resets meet, and the staging register has no
              reset (design review DR-11 and DR-12, failing testbench runs power_up and reset_edge)
a68465b       Selection reads use the FFT read register of lane 0 (the read-rule check on route-2 found
              paths seven cells deep)
8f433a9       Every index of the FFT lane's collect slots and reorder entries stays inside its array, so
              no read gives an unknown and the equivalence proof no longer lets the reference's unknowns
              off (a review of the landed design found reads past the end of two arrays)
9eb28ec       The last WOLA tap registers only the sum bits 29 to 11 that the fold reads (the same review
              found 44 sum bits that nothing reads)
6a1f5c3       The Sklansky prefix adder of the FFT butterfly and MAC is one module, ``fft_prefix_add``
              (the same review found it written twice)
3b69771       Each SRAM wrapper clocks its macro through a ``clock_gate`` enabled by the chip enable
              (sign-off's power check of release 1.1 charged 39.5 mW to the macros' clock pins, at every
              dsp_clk edge, while the chip enables were high in 2.3% to 9.5% of the workload's cycles)
============  =========================================================================================

The measured netlist cell area at the freeze, 14,180 um2 with 16,822 um2 of macros, fixes the outline at 46%
utilization of the L:

============================  ================================
Quantity                      Value
============================  ================================
Bounding box                  359.424 x 224.640 um
die_area_um2 (bounding box)   80,741
Notch                         125.712 x 100.980 um, upper right
L area                        68,047 um2
============================  ================================
