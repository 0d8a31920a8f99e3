Architecture
============

Colobus-CHNL is one flat block, ``colobus_chnl``, on ASAP7 with the metal stack cut to M7. A complex stream of
500 MS/s enters on the ``rx_`` port, a WOLA front end and a 780-point prime-factor FFT split it into 780 channels of
854.7 kS/s on a 641.03 kHz raster, and an interleaved cubic Farrow resamples up to 256 selected channels to their own
rates. The datapath runs on dsp_clk at 1.0 GHz. A 32-bit AHB-Lite slave on hclk at 250 MHz loads the coefficients and
the channel table. The exact function is given in *Function and numeric formats*, the units in *Microarchitecture*
and the ports in *Interface*.

Frame schedule
--------------

A frame of 585 samples arrives every 1,170 cycles at the full input rate. Each processed frame passes through three
windows. The WOLA window writes FFT buffer ``b``, the FFT window transforms it in place, and the selection window reads
it for the Farrow while the next frame's WOLA writes the other buffer.

=====================  ============================================================  =============
Window                 Resources                                                     Cycles
=====================  ============================================================  =============
WOLA                   delay line, coefficients, radix-4 writes in even cycles       403 to 405
FFT                    all eight FFT banks every cycle, exclusive                    448
Selection and Farrow   FFT buffer ``b`` in odd cycles, channel state every cycle     530
=====================  ============================================================  =============

The WOLA window starts 16 cycles after the frame's last sample, and the FFT window when the WOLA window and the previous
frame's selection window have ended. WOLA and FFT together take about 853 cycles of the 1,170, and the FFT and
selection windows together about 978, so the schedule holds at the full input rate with about 190 cycles to spare. The
FFT passes each take 195 read cycles and trail their writes by 28 cycles (a latency of 4 mod 8 keeps reads and writes on
different banks). The last sample of a frame reaches its last channel output after 1,400 cycles at TAPS 3, and at most
1,402 at TAPS 4 and 5, in the testbench's workload run, against the limit of 3,750.

Because a window is never shared and each window ends well inside a frame period, a processed frame never waits for a
resource. A frame that arrives less than 1,170 cycles after the last processed one is skipped instead of queued, so
the delay line can never be overrun by a window that starts late.

Memories
--------

=============  ================  =====  ===========  ==============================================================
Memory         Macro             Count  Size (um)    Traffic per frame
=============  ================  =====  ===========  ==============================================================
Delay line     fakeram_256x128   4      16.72 x 84   117 writes, 4T word reads every 10 cycles of the WOLA window
Coefficients   fakeram7_256x256  1      33.25 x 84   2T/16 word reads a cycle in the WOLA window, host accesses
FFT memory     fakeram_256x64    8      16.72 x 42   780 radix-4 writes, 1,560 engine reads and writes, 256 reads
Channel state  fakeram7_256x256  1      33.25 x 84   256 Farrow reads and 256 write-backs, host accesses
=============  ================  =====  ===========  ==============================================================

The delay line holds 5,120 samples. A window needs at most 780 x 5 = 3,900, and the samples that arrive during its
WOLA window add at most 420, so no window is overwritten while it is read. The coefficient memory holds 4,096 taps, of
which T = 5 needs 3,900. Each FFT bank holds 96 to 99 slots of a buffer at addresses below 120, so two buffers fit in
256 words.

The macros have typical timing only, so sign-off derates them by 10%. Clock to output is 0.218 ns, and setup and hold
are 0.05 ns. The FFT read rule is met by design: a bank's read data reaches a register through the 8:1 bank selection
alone, in the read cycle.

Clocking, resets and modes
--------------------------

============  ==================================  ===============================  ===========================
Mode          dsp_clk                             hclk                             Held
============  ==================================  ===============================  ===========================
func          1.0 ns, setup uncertainty 30 ps     4.0 ns, 100 ps, asynchronous     scan_en = 0, test_mode = 0
shift         10.0 ns                             10.0 ns, in phase with dsp_clk   scan_en = 1, test_mode = 1
============  ==================================  ===============================  ===========================

Hold uncertainty is 8 ps in both modes. Setup is signed off at SS (0.63 V, 100 C) with 5% on-chip variation, and hold
at SS and FF.

Every register has a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous one. dsp_rst_n
passes ``reset_sync`` (two flip-flops) into the dsp_clk domain. hresetn is released synchronously to hclk by the system,
so the slave uses it directly. The WOLA, FFT engine and Farrow run on clocks gated by ``clock_gate`` (an ICG cell),
open during their windows and during reset, and always open in test mode. Only the request and acknowledge of the host
handshake, the dsp reset and the early-frame toggle cross between the clocks, each through ``sync_2ff``. The address,
data and read-back words that travel with a request are held stable while it is raised.

Every flip-flop is a scan flip-flop. Eight chains are balanced to within one flip-flop and stitched by placement, with
a lockup latch wherever a chain passes from one clock to the other. After the clock tree is built the chains are
ordered again by the tree cell or clock gate that drives each flop's clock (see Clock tree).

Size
----

The first estimate, made before any synthesis, came to about 46,000 logic cells at TAPS 4, and the clock tree, timing
repair and hold buffers were to add about 5,000, for about 50,000 placed cells. The first synthesis corrected it. At
TAPS 3, the bottom of the range that the plan allows, the design synthesized to 93,897 cells and placed at 110,259
with its taps (runs synth-1 and place-2, in *TAPS decision*). The planned size is therefore about 97,000 synthesized
and 105,000 placed cells, and the limits carry 100,000 as the planned synthesized count. No function was cut and
nothing is padded.

=======================  ==============  ============  ==================================================
Unit                     First estimate  Synthesized   Main reason for the difference
=======================  ==============  ============  ==================================================
``fft_engine``           14,000          62,806        48 general multipliers and 10,929 flip-flops
``wola``                 10,000          11,490
``farrow``               6,000           6,316
``delay_line``           5,000           5,453
``fft_mem``              3,000           3,015
``fft_radix4``           1,000           2,813
``ahb_slave``            3,000           1,960
``frame_sched``          500             549
``bin_select``           700             447
``chan_state``           500             346
``chnl_capture``         500             329
``chnl_output``          200             83
``coef_store``           1,500           17            tap selection sits in ``wola``
top and wrappers                         1,092         logic at the top level, clock gates, reset synchronizer
total                    45,900          96,716
=======================  ==============  ============  ==================================================

The synthesized figures are those of the RTL at the last change after the freeze (``make synth`` at flat synthesis,
SS corner). The FFT engine reads and writes four points a cycle. Through the radix-13 pass, the direct form with the
conjugate symmetry of the constants needs 48 general multipliers of about 600 cells each at 1.0 GHz and SS, about
29,000 cells. Its lanes hold two groups of 15 points in 10,929 flip-flops, and ASAP7's scan flip-flops have only a QN
output, so each flip-flop brings an inverter and most an enable multiplexer, about 33,000 cells more. Over the whole
design the QN-only flip-flops account for about 23,000 inverters.

Placement adds timing repair and the taps, and the tree, hold buffers and the repair after routing add about 11,000
more. Run route-4 placed 105,066 standard cells without taps and held 116,601 after routing. The own check
``l_utilization`` holds the placed count to 1.5 times the planned 105,000, the same margin that sign-off allows a
synthesized netlist over its plan. A smaller radix-13 datapath (a Rader or Winograd form, or constant multipliers) and
fewer flip-flop inverters would recover area in a later release.

Floorplan
---------

The outline is an L: a bounding box of width W and height H = W / 1.6, whose upper-right corner, 0.35 W wide and
0.45 H high, is left for the JESD204C receive block. The L's area is W H (1 - 0.35 x 0.45) = 0.8425 W H. The macros
take 16,822 um2, and with about 8,000 um2 of cells a starting utilization of 46% asks for about 54,000 um2 of L:

==========================  ===================
Quantity                    First estimate
==========================  ===================
Bounding box                320 x 200 um
Notch                       112 x 90 um
Upper arm                   208 x 90 um
Short leg                   112 x 110 um
Body                        208 x 110 um
L area                      53,920 um2
==========================  ===================

The outline is fixed at RTL freeze from the measured cell area.

The sample pins lie on the notch's vertical edge, where the receive block sits, and the channel pins on the left edge.
The host, clock, reset and scan pins lie on the bottom edge, with dsp_clk near its middle.

Every macro has its signal pins along one long edge on M4. The 84 um macros are nearly as tall as the upper arm, so
they stand upright there with their pins facing sideways into vertical channels: the channel-state bank near the left
edge, then the coefficient bank, then the four delay-line banks as two facing pairs that share a channel for their
read streams. A strip of about 10 um stays free along the notch's vertical edge for the ``rx_`` pins and the capture
registers. The WOLA sits in the body below the coefficient and delay-line banks, and the Farrow and bin selection on
the body's left, with the output registers against the ``ch_`` pins.

The FFT banks stand upright (16.7 x 42 um) in columns on both sides of a 20 um channel at the short leg's centre,
with their pins facing it: two stacked pairs on the right, one stacked pair and a single bank on the left, and one bank
in the body's lower right. The plan first had them turned in rows, but the turned banks' M4 pins lay off the routing
tracks and, once moved onto them, broke spacing to the banks' own supply pins. Every bank pin lies within 150 um of the
channel's centre. The FFT engine, at about 62,800 cells the largest unit (see *Size*), fills the short leg and
much of the body, so the longest read wire is about 340 um. The read rule is still met in timing, with at least 128 ps to spare at
placement, because each read register sits behind the 8:1 selection alone.

Spare cells are placed in groups over the rows of the L for later metal-only ECOs. A group stands in every square of a
27 um grid centred on the die, at the square's centre, or where macros, their halos or the notch take the centre, at the
nearest point of the square whose rows are free. Squares with no free rows hold none. The grid gives 89 groups of 25
cells each, 2,225 cells and 262 um2, which is 1.6% of the standard-cell area, and the utilization of the L at placement
is 48.9%, against 48.5% for the same placement without them (run route-8). Each group is placed in four rows of up to 4.32 um after
global placement, so legalization moves only a few neighbours:

===========================  =====  ===========  ===========================================================
Cell                         Count  Inputs tied  Use
===========================  =====  ===========  ===========================================================
SDFHx1, RVT and LVT          1 + 1  low          register, the design's own flop type, outside the chains
NAND2x1                      3      high         NAND2, or an inverter with one input cut free
NOR2x1                       3      low          NOR2, or an inverter
INVx1, INVx2                 3 + 1  low          inverter
AOI22x1                      2      low          AOI22, or NAND2 with one pair left tied
OAI22x1                      2      high         OAI22, or NOR2 with one pair left tied
XOR2x2                       2      low          XOR2, XNOR2 with an inverter, or a switchable inverter
AO22x1                       2      low          2:1 mux with an inverter on the select, since the kit has none
BUFx2, BUFx4                 2 + 1  low          buffer
TIELOx1, TIEHIx1             1 + 1               tie cells of the group, and spare constants
===========================  =====  ===========  ===========================================================

Each input is tied to the level at which the cell's other inputs keep control. A NAND2 or NOR2 with one input
reconnected is therefore an inverter, and an AOI22 or OAI22 with one pair reconnected a NAND2 or NOR2 of that pair,
while reconnecting only A1 and B1 of an AOI22 or OAI22 gives a constant. The outputs are left open, and the
flops' clock, scan enable, scan input and data are tied low, so the spare flops are on neither the clock tree nor a scan
chain. The flow holds the gates, buffers and tie cells with set_dont_touch from the moment they are placed, and the
flops once the clock tree is built, because the tree builder stops on a flop under dont_touch. Repair, hold buffering
and the ECO stages therefore neither remove nor resize a spare, and legalization may move one by a few sites.

The pitch follows from the reach of an ECO wire. An x1 spare that drives a wire and one input of about
0.9 fF must keep its output transition under 100 ps at SS, a tenth of the dsp_clk period. The weakest cell of a group,
OAI22x1, reaches 100 ps (rising, from a 20 ps input) at 5.88 fF, which leaves 4.96 fF for wire. At the 0.173 fF/um
that the flow estimates for signal wires, that is 28.7 um of wire, whose own RC delay (0.032 kohm/um) is about
2 ps. The cell's delay then rises from 23 ps to 55 ps, which a path with that much slack can take. On a square grid
of pitch p every point lies within half the pitch's diagonal of a square's centre, which is at most p of wire. A
group spans about 2 um either side of its centre, so the pitch is 27 um (100 rows), and every point of the rows lies
within 29 um of wire of its nearest group's centre, and within about 32 um of that group's farthest cell. The
floorplan check measures the largest wire distance from the rows to a group's centre and fails above 29 um. It
samples every eighth row, so it can read up to about 1 um short of the worst point, which lies beside the
coefficient bank's pin edge.

A metal-only ECO takes the cells it needs from the group nearest the change. The tie connection of each input that
it uses is cut on the metal layers, the input is joined to its new net and the open output to its loads, and the
base layers stay as they are. An input that a gate leaves unused in its new role keeps its tie where the table's
use allows, and is moved to the group's other tie net where the level must change: an OAI22 serves as a NAND2 with A2
and B2 low, an AOI22 as a NOR2 with A2 and B2 high, and an XOR2 as an inverter with B high.

A spare flop is clocked by joining its clock pin to a leaf buffer of the intended clock and clock gate within about
20 um. Most dsp_clk leaves sit behind the FFT engine's gate, so an ungated register may need a longer wire. In trials on the candidate layout of commit 184fe1e
(DR-22 in *Design review*), a leaf 86 um away put a spare 15 ps after its leaf-mates at FF and raised the leaf's slew
at SS from 34 to 54 ps, while a leaf 19 um away cost 1.4 ps of skew and 2.9 ps of slew. A spare flop far from a suitable leaf is therefore not usable
in metal only. The ECO session releases the spare from dont_touch, leaves it off the scan chains, and times the
change at SS and FF, with the group's BUFx2 spares as hold buffers where the new path needs them.

Revision B
----------

Revision B adds the dsp-reset interrupt (*Interface*, section Revisions) to release 1.3's routed layout in metal only.
Its RTL and testbench differ from revision A's by two patches, and the layout is changed by a scripted ECO that starts
from the routed database that the flow writes and edits a copy of it:

#. The patched RTL is synthesized. The registers whose next state differs from the routed netlist's, the new
   registers and the outputs whose function differs are the roots: hrdata[0], hrdata[1], reset_irq_enable,
   reset_irq_status and irq. Registers are matched by name.
#. Each root's fan-in cone in the new netlist is cut at the nets that equal a net of the routed netlist, or its
   complement, over biased random patterns, and at registers and inputs. A net that has wire on M6 or M7 is tapped
   only where no equal net without such wire exists. The equivalence of the result with the patched RTL's
   synthesis is proved at sign-off.
#. Each new register takes a spare flop within 20 um of an hclk leaf buffer, nearest the pins that its cones join.
#. The gates between the roots and the cuts are synthesized onto the kinds of cell that a spare group holds, and
   each gate is placed on the free spare, of its kind or of a kind that serves with inputs tied, that costs least.
   The cost is the distance to the pins and spares that the gate joins, with a small addition for a kind that stands
   in, a larger one for a tie that must move, and 20 um for a group that the patch does not use yet, so that the
   patch gathers in the groups beside the change.
#. irq joins the layout at the first gate behind its port whose inputs carry no wire on M6 or M7. That gate (a NOR2
   with both inputs joined) then takes the patch's inverted output, so that the port's long nets keep their pins and
   wires.
#. The old gates that drove the roots' inputs stay in place with their inputs joined. Their outputs now drive
   nothing, or only other such gates.
#. Only the nets whose pins change lose their wires. They are routed on M2 to M5 in a scratch session in which every
   other net is held as special wire, and their wiring is spliced into the DEF. No cell is added, removed, moved or
   resized.

The ECO starts only from release 1.3's routed files, whose SHA-256 sums it checks, and its steps run again when the
content of their inputs or settings changes. The database written from the spliced DEF gets back every dont_touch
mark of release 1.3 except those of the spares that the ECO uses.

The two new flops keep their scan enable and scan input tied low, so they stay off the scan chains and capture their
data input in shift mode too. A scan test therefore can neither load nor observe them. The pins of the ECO's 32 spare
cells and the four root pins that it moved give 238 single stuck-at faults. In one capture cycle after shift, with
scan_en low, test_mode high, every chained flop and input free and the new flops unknown, 115 of them cannot be
detected. Forty of these would stay undetected with the new flops on a chain too: 26 lie on spare inputs held at a tie
(the new flops' SE and SI included), two on the joined inputs of the NOR2 behind irq (stuck-at-0), and 12 on patch
gates whose inputs are never high together in the existing logic. The other 75 are lost to the new flops. They lie on
the flops' own data, clock and output pins, on gates that only the flops' outputs can excite, and on gates whose effect
reaches only the flops' data inputs. If hresetn is held low in the last shift cycle, both new flops load 0 through
their synchronous reset, and the output stuck-at-0 faults and most of the irq path become testable, which leaves 98.
The test program may do so, since hresetn reaches only flop data inputs, which the chained flops ignore in shift. That
figure is an upper bound, because a fault that changes what the flops load is not credited. ``make eco_scan_faults``
lists every fault. The functional testbench and the netlist simulation at sign-off cover the new logic.

Power grid and stack
--------------------

A build script writes the reduced technology under build/ from the installed platform, with M8, M9, V7 and V8 removed
from the technology LEF, the RC rules, the layer lists, the track definitions and the layer map. The flow and sign-off
read only that copy. Signals route on M2 to M7.

The grid has M1 and M2 rails under the rows and straps on M3 to M7. No layer from M3 to M7 gives more than 25% of its
tracks to the grid, which leaves M6 and M7 for the FFT and WOLA buses. The bumps of the 40 um array over the L alternate VDD
and VSS along every row and column, so each column carries both nets. Under each column a bundle of twelve M7 straps at
a 2 um pitch alternates VDD and VSS, and each bump feeds the six straps of its own net. The straps keep the 0.544 um
width that is the widest the M7 width table allows. Every point of the L then lies within about 20 um, across the
straps, of a column of either net. With whole columns of one net, the short leg's right edge lay 51 um from the
nearest VSS column. Sign-off takes the bumps as the grid's sources. The SRAMs' M4 supply pins are strapped from M5. The
static drop must stay within 3% of 0.7 V (21 mV) on each rail, with the SRAMs at 2, 3 and 5 mW.

The two FFT banks at the short leg's right edge each sit beside a VDD bump and 40 um of M7 strap from the nearest VSS
bump, so VSS dropped most there (3.02% against 1.91% on VDD in run signoff-4). Three extra VSS straps run along that
edge, between the last bundle and the die's edge, and share the banks' ground current down to the VSS bump below
them. The FFT banks also have M5 straps of their own at a 1.35 um pitch across their thin M4 supply stripes, where the
core's M5 straps crossed each bank with one or two straps of a net.

Clock tree
----------

dsp_clk enters near the middle of the bottom edge, at (179.7, 0) um, with hclk beside it. The tree builder balances
each clock's registers and the branches behind the clock gates. Two kinds of sink are taken off before the tree is
built and hung on it afterwards, each group on a buffer of its own.

The insertion of the dsp_clk tree is budgeted from the placed registers, the libraries and the wire values
(``make tree_budget``). The registers' centre lies at (152.3, 79.4) um, 107 um of Manhattan path from the clock pin,
and the farthest register, at the lower right end of the short leg, 261 um beyond it. With 10% for routing's
detours, the longest path from the pin is 404 um. The trunk runs on M6 across and M7 up and down, at 12.2 ohm/um
and 0.162 fF/um on average, against about 20 ohm/um on M4 and M5. The straps take at most 25% of either layer's
tracks (21.8% of M7 in run signoff-7), which leaves both with room for a trunk at double spacing. Every tree cell is
an LVT buffer (BUFx4, BUFx8 and BUFx12). A repeated BUFx12 stage has its least delay per um within 60 ps of slew at
150 um, 0.44 ps/um at SS.

A leaf meets the tree builder's slew aim at the registers (42 ps at SS) with about 40 registers, so the 17,481
dsp_clk registers need about 450 leaves and five levels of four branches above them. Five inner stages then cover the
404 um, each about 81 um long with twice that length of wire on its net. The datapath clock gates of the WOLA, FFT
engine and Farrow each drive the buffer of their own branch beside them, a stage of 38 ps at SS that the tree builder
balances by hanging the gate a level higher. An SRAM's gate stands on the SRAM's own branch, whose arrival is set by
the lead below. The expected insertion, without the late derate as the mean of the early and late arrivals has it:

======  ========  ==========  ========  ===========  ==========
Corner  Root      Inner       Leaf      Insertion    Late (5%)
======  ========  ==========  ========  ===========  ==========
SS      23.9 ps   299.4 ps    65.9 ps   389.1 ps     408.6 ps
TT      18.6 ps   236.6 ps    53.6 ps   308.8 ps     324.3 ps
FF      15.4 ps   200.8 ps    47.1 ps   263.3 ps     276.4 ps
======  ========  ==========  ========  ===========  ==========

The registers' mean arrival must therefore stay within 389 ps at SS in sign-off, below the 480 ps that the
integration allows. The budget bounds the insertion and does not prescribe the tree's shape: the tree builder picks
its own leaves and levels, and a leaf may gather its registers from up to 60 um, so that it takes the 40 or so that
the slew aim allows where registers are sparse too. Within the builder's own span the leaves of the candidate layout of
commit 184fe1e took 14 to 16 registers each, 979 leaves, against 531 in run route-8.

The tree builder's own long-wire buffering keeps every tree net within 75 ps of slew at SS. Slews at SS run 1.25 to
1.6 times those at TT, so the register clock pins stay within their 60 ps at TT. Only a net that misses 75 ps, such
as the wire from the tree to an SRAM's gate, gets repeaters (BUFx8), at most 100 um apart in a straight line, on the
way from its driver to the pins that miss. On a tree net the repeater drives only the groups' heads and feeds that
load it, and a tree net that misses with no such load gets a BUFx12 driver, so no repeater stands between the tree's
own levels. A blanket repair of every clock wire over 50 um, as release 1.2 had, put 65 buffers between the trunk's
levels and the registers 136 ps later. The 75 ps rule is a repair threshold for the nets that the flow can repeat.
Each SRAM clock pin is driven by its gate 2 um away and is held, like the registers, to 60 ps at TT.

The port registers of dsp_clk must lie within 50 ps of the mean arrival of all dsp_clk registers at every corner, the
mean to which the port budgets count. They sit at the die's two ends:
the 25 ``rx_`` capture registers by the notch, the 41 ``ch_`` output registers on the left edge, and the first flip-flop of
each of the eight scan chains, which count among the scan_in ports' registers. In one tree they came out 76 ps apart
at SS (run signoff-4). They are split into groups of at most 14 registers spanning at most 40 um of their edge, and
each chain's first flip-flop forms a group of its own. A group's buffer stands at the group and is driven by a feed
buffer beside a tree buffer, at the level whose arrival comes nearest a point 10 ps ahead of the mean arrival of all
dsp_clk registers. That mean is taken again before each choice of level, because the repeaters on the groups' own wires and
on the nets they load move it later (about 15 ps in run route-8), and the estimates on placed wires forecast the
extraction, so that the routed mean lands within 4 ps of the estimated one. Groups more than half a trim ahead of
their aim then get trim buffers (BUFx2, about 24 ps each at SS) ahead of their buffers. On the routed wires the ECO
stage gives each group the number of trims that brings it nearest the mean of all dsp_clk registers at SS and FF, or
takes back trims of the tree stage, and leaves the rest of the tree alone. Each chain starts at its first flip-flop on
an ungated clock, so that this flip-flop can join a group. In run route-6 the port registers lay within 21.0, 14.5 and
11.1 ps of the registers' mean at SS, TT and FF (own report).

Each SRAM is clocked through a clock gate of its own in its wrapper, enabled by the macro's chip enable, so the
macro sees a clock edge only in a cycle that reads or writes it. The RTL's gate is the x1 ICG cell, which gave the
macro's clock pin 287 ps of slew at SS, so the clock tree stage sizes it to ICGx4 and places it 2 um off the macro's
clock pin. The gate's clock input then gets its own buffer, at the tree level whose arrival at the macro's clock pin,
past the gate, is 95 ps ahead of the mean of the registers that launch into the SRAM, within 40 ps ahead of that aim
and 10 ps past it. At the registers' depth the SRAM inputs took 4,779 hold buffers (run route-4), because the
macros' 55 ps of derated hold time does not shrink at FF, while their input paths had over 290 ps of setup slack at
SS. A lead of 60 ps still left 838 (run route-5), and the 94.5 ps at which route-6 came out left 108. The launching
registers' mean is taken again before each choice of level, as the port groups' is.

The scan chains are stitched by placement before the tree exists, so neighbours in a chain hung on different tree
branches, and at FF the skew between them exceeded a QN-to-SI path with almost no wire: 4,307 of route-6's 5,265 hold
buffers stood on scan inputs. A stage after the tree therefore orders the chains again. It groups the flops by the
cell that drives their clock (a tree buffer or a clock gate), orders the groups in 15 um bands, left to right and
back, dsp_clk first and hclk last, and the flops within a group nearest first. The path is cut into eight stretches of
the chains' former lengths, so they stay within one flop of each other, and each chain's first flop, which hangs in
its own port group, keeps its place at the head of the stretch that starts nearest it. A link longer than 30 um gets
a buffer, so that a long scan wire does not load a functional QN net.

Every scan output's budget counts from the mean arrival of dsp_clk, and hclk's registers are clocked about 86 ps
ahead of it at FF, so no chain may end on an hclk flop. The stretch that holds hclk's flops would end on them, so its
chain passes to hclk and back again, with a lockup latch at each change of clock, and ends on the dsp_clk group whose
flops lie nearest its scan output. Each latch (DLLx1) takes the clock of the flop that feeds it and is open only while
that clock is low, so in the shift mode the data reach the next flop half a period after the edge that launched them.
No chain ends on a synchronizer's first stage.

Hold repair
-----------

Sign-off's hold uncertainty is 8 ps, and the worst hold slack in sign-off must stay at least 5 ps above it. The flow
repairs hold to a margin above the uncertainty that covers that 5 ps and the flow's own error against sign-off:

=============================================  ========  =============================================================
Stages                                         Margin    Source of the margin
=============================================  ========  =============================================================
post-tree repair and global route (SS and FF   8 ps      5 ps, and 3 ps for the estimate: the 528 scan inputs that
together, scan enable free)                              the global route's estimate put under 20 ps at FF read at
                                                         most 2.9 ps worse on the routed layout with its extraction
                                                         (run route-7, own timing with scan_en at 1)
hold at FF alone after routing and after the   6 ps      5 ps, and 1 ps for the flow's error: the last stage read the
ECO (scan enable at 0)                                   worst hold at FF 0.1 ps from sign-off (+14.6 against
                                                         +14.5 ps, runs route-6 and signoff-6)
=============================================  ========  =============================================================

Only the first sessions see the scan shift paths, because the later ones hold the scan enable at 0 as sign-off's
functional mode does. Each session repairs only when an endpoint misses its margin. With 15 and 10 ps, the last stage
of route-6 padded 156 endpoints with 136 buffers although none missed.
