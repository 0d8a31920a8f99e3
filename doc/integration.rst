Integration
===========

Colobus-CHNL is handed to payload integration as a hardened block on the seven-layer stack, M1 to M7. The payload
places sixteen copies, each with a JESD204C receive block in the notch of its L. ``make views`` writes every view
into ``build/views/``, and ``make integration-check`` reads that folder alone in a fresh OpenROAD session, as a new
user would. Its figures come from run signoff-8, in which a clean checkout of commit ffea866 (release 1.3) built the
design and the views and sign-off then judged them (``SIGNOFF PASS``), unless a figure names another run. The release
bars ended ``SIGNOFF PASS`` on a rebuild of the same checkout, which wrote the same final DEF, and the integration
check passed on the views of both builds. Run signoff-9 rebuilt the same layout as revision A, with the same figures,
beside revision B, whose section below gives what differs.

Views
-----

=============================  ==================================================================================
File in ``build/views/``       Content
=============================  ==================================================================================
``colobus_chnl.lef``           abstract on M1 to M7, outline on layer OVERLAP, pins and supply straps
``colobus_chnl.gds``           layout merged with the kit's standard cells; the 14 SRAMs stay empty cells, because
                               the kit has no layout for them
``colobus_chnl.v``             routed gate netlist
``colobus_chnl_func.sdc``      constraints of the functional mode, written on this layout
``colobus_chnl_shift.sdc``     constraints of the scan shift mode, written on this layout
``colobus_chnl_CORNER.lib``    timing model of the functional mode at SS, TT and FF
``colobus_chnl_CORNER.spef``   parasitics at SS, TT and FF
``colobus_chnl_CORNER.ports``  the block's own slack of each port path and its clock references, at each corner
``colobus_chnl.pins``          pin order
``colobus_chnl_spares.csv``    spare cell groups for metal-only ECOs, with their cells by type
``kit/``, ``kit_command.txt``  the reduced stack and the command that wrote it
``README.txt``                 the files, pins on each edge and the clock insertion of each model
=============================  ==================================================================================

The reduced stack in ``kit/`` is what the stack reduction script writes for the layout flow (technology LEF, RC
rules, tracks, layer lists and the KLayout layer map), with two options. ``--overlap-layer`` keeps the platform's
OVERLAP layer, which the installed technology LEF leaves commented out, and ``--reduced-only`` leaves out the links
to the rest of the platform. The integrator rebuilds it from its own installed platform with the command in
``kit_command.txt``. Without the OVERLAP layer, OpenROAD drops the abstract's outline with only a warning (ODB-0176)
and takes the whole bounding box as the block.

``make views`` runs the stack checks on the folder's own files. Run signoff-8 passed both::

    check_stack: PASS: 9 files under build/views/kit name no layer above M7
    stack_shapes: PASS no shape on M8, M9, V7 or V8 in 1 GDS (1,144,437 shapes) and 2 LEF

Outline and keep-outs
---------------------

The abstract's SIZE is the bounding box, and its outline is the union of two rectangles on the OVERLAP layer. The
notch is the rest of the bounding box.

==============================  ===========================  ===========================
Shape                           Lower left (um)              Upper right (um)
==============================  ===========================  ===========================
Bounding box (SIZE)             0.000, 0.000                 359.424, 224.640
Outline, body and upper arm     0.000, 0.000                 233.712, 224.640
Outline, short leg              233.712, 0.000               359.424, 123.660
Notch, free for the receive     233.712, 123.660             359.424, 224.640
block (125.712 x 100.980 um)
==============================  ===========================  ===========================

Every layer from M1 to M7, and the implant, well and base layers, is obstructed over the whole L and nowhere in the
notch. The receive block can abut the notch's two edges with no halo. The ``rx_`` pins on the notch's vertical edge stand
back 0.096 um from it, the wide-metal spacing of M4 in whole tracks, so a receive block that abuts the edge reaches
them with a wire of that length. The block needs no halo of its own on its outer edges. The SRAMs inside keep their
own halos, and the top sees none of them.

Pin order
---------

``colobus_chnl.pins`` lists every signal pin in the order met walking the L's edges counter-clockwise from the
origin, with its layer, centre, direction, clock and interface. Every pin is 0.024 um wide and 0.084 um deep at the
edge. The right edge, the notch's horizontal edge and the top edge carry no pin.

================  =====  =====  ======================================  =================================
Edge              Pins   Layer  Ports, in walking order                 Span (um)
================  =====  =====  ======================================  =================================
bottom            113    M5     scan_in, scan_en, test_mode, hresetn,   x from 3.852 to 193.788
                                hsel, htrans, hwrite, hsize, hready,
                                haddr, hclk, hwdata, hrdata,
                                hreadyout, hresp, irq, dsp_rst_n,
                                dsp_clk, scan_out
notch vertical    25     M4     rx_valid, rx_i, rx_q                    x 233.574, y from 128.556 to 219.756
left              41     M4     ch_q, ch_i, ch_num, ch_valid, top       x 0.042, y from 135.996 to 4.620
                                to bottom
================  =====  =====  ======================================  =================================

Spare cells
-----------

The block contains 89 groups of spare cells on a 27 um grid over its rows, for metal-only ECOs (see the floorplan in
*Architecture*). ``make spare_cells`` lists them from the final DEF into ``build/pnr/reports/spare_cells.rpt`` and
``spare_cells.csv``, and ``make views`` copies the CSV into the views as ``colobus_chnl_spares.csv``. The CSV has one
header line and one line a group:

==============================  ================================================================================
Column                          Content
==============================  ================================================================================
``group``                       group number, from the lower left, row by row
``x_um``, ``y_um``              middle of the bounding box of the group's cells, in um from the block's origin
``width_um``, ``height_um``     size of that bounding box
one column a cell master        the number of that master in the group, such as ``NAND2x1_ASAP7_75t_R``
==============================  ================================================================================

Every spare is named ``spare_G_KIND_I`` in the netlist, the DEF and the GDS (group G, kind such as ``nand2`` or
``sdfh``, index I). Its inputs are tied to the group's own tie cells, ``spare_G_tie_low_0`` and
``spare_G_tie_high_0``, on the nets ``spare_G_tie_low`` and ``spare_G_tie_high``, and its outputs are open. The
spares add no port, path or load to the timing models. A metal-only ECO of the block is the block owner's work, and
it changes the GDS and the netlist but never the abstract or the pins.

Stack
-----

The top routes on M1 to M7, and the abstract obstructs all seven over the L, so no wire of the top may cross the
block. The top reaches the pins at the edges and feeds the supply from the bumps above the block. M8, M9, V7 and V8
appear in no view.

Power
-----

The block takes its supply from the bumps of a 40 um array over the L, at x = 20 + 40 i and y = 20 + 40 j, with VDD
where i + j is even and VSS where it is odd. Under each bump column a bundle of twelve M7 straps, 0.544 um wide at a
2 um pitch, alternates VDD and VSS, and each bump feeds the six straps of its own net. Three more VSS straps run
along the short leg's right edge, between the last bundle and the die's edge, and are fed through the grid below
them, not by a bump of their own. The abstract gives all these straps as the supply pins, 54 on VDD and 57 on VSS,
each running the height of the L under its column.

=====================================  ===================================================================
Item                                   Value
=====================================  ===================================================================
Bumps inside the L                     20 VDD and 19 VSS (generated source points: 119 VDD and 113 VSS,
                                       on the straps below each bump)
Straps                                 M7, 0.544 um, 2 um pitch, 12 a column, 9 columns, and 3 VSS
                                       straps along the short leg's right edge
Static drop limit of the block         3% of 0.7 V (21 mV) on each rail, measured from the M7 bump points
Static drop                            VDD 1.06% (7.4 mV), VSS 1.21% (8.5 mV) at FFT bank 5
Power                                  53.01 mW at TT on the testbench's workload run (all 256 channels
                                       enabled), mode func; 42.02 mW of it in the macros
=====================================  ===================================================================

The limit of 21 mV is the block's own share, from its bump points down to the cells. The drop of the top's bump
distribution and of the package adds to it, so the payload's own budget must leave room for both. The block uses
8.5 mV of its share on VSS and 7.4 mV on VDD. The SRAMs count in the drop at fixed figures of 2, 3 and 5 mW and in
the power through their typical-only views, so both figures are estimates where the SRAMs take part.

The workload run configures the block over AHB and then processes five frames, 35,501 dsp_clk cycles in all. Each
SRAM is clocked only in the cycles that read or write it, so its power follows its duty. In the workload run the chip
enables are high in 2.3% (delay line), 2.5% (coefficients), 7.1% to 7.5% (FFT banks) and 9.5% (channel state) of the
cycles, and over the processed frames alone in 11.6%, 12.1%, 41.4% to 43.6% and 42.1% (``make macro_duty``). A
continuous stream keeps the processed frames' duty, so the macros' clock-edge power is then about 11.9 mW rather than
the workload run's 2.2 mW. That figure is an estimate from the duties and the macro models' charge of 2.69 mW a macro
at a clock edge every cycle. The logic's power also rises with a busier datapath, which the estimate leaves out, and
sign-off did not run such a workload.

Clocks
------

dsp_clk runs at 1.0 GHz and hclk at 250 MHz, and the two are asynchronous. The models carry the block's clock tree
as Liberty clock tree paths, which a timer counts only for a propagated clock, so the top balances its own tree to
the block's clock pins. The port budgets count from one register's clock pin near the mean arrival of all the
clock's registers (the reference register, named in ``README.txt``).

Insertion delay from run signoff-8's views, in ps, at zero input slew:

======  ========  =========  =========  =============  ============  ============
Corner  Clock     Tree min   Tree max   Reference      Reference     Mean of the
                                        early          late          registers
======  ========  =========  =========  =============  ============  ============
SS      dsp_clk   213.9      348.3      310.7          357.7         325.7
SS      hclk      160.3      173.6      159.0          181.2         166.7
TT      dsp_clk   154.2      260.2      221.6          256.4         240.7
TT      hclk      121.9      132.4      120.7          137.2         126.7
FF      dsp_clk   121.0      209.7      178.2          205.4         192.5
FF      hclk      99.5       109.0      98.7           111.9         103.5
======  ========  =========  =========  =============  ============  ============

The spread between tree min and max includes the SRAM and clock-gate branches. Each SRAM is clocked through a gate
of its own, about 95 ps ahead of the registers that launch into it. The dsp_clk tree of release 1.3 is built of LVT
buffers with no repeaters between its levels, and its registers' mean lies about 242 ps earlier at SS than in
release 1.2's views (567.9 ps in run signoff-7), 150 ps earlier at TT and 97 ps earlier at FF, so a top that balances
its own tree to the block's clock pins must allow for the new figures. The registers' arrivals at SS spread over
29 ps on the routed layout (run route-8, own report), against 176 ps in release 1.2. Sign-off holds the port
registers within 50 ps of the mean arrival of all the clock's registers (midway between early and late, with the
block's own wires; the table above is at zero input slew). In run signoff-8 dsp_clk's port registers lay within
12.8 ps of that mean at SS, 9.2 ps at TT and 6.7 ps at FF, and hclk's within 7.0, 7.0 and 6.9 ps (limit 200 ps). The
worst setup slack of the block is +41.8 ps at SS and the worst hold slack +11.1 ps at FF, on the input rx_q[5] with
sign-off's BUFx2 driver (run signoff-8). A top that times the ports from the models sees the port registers' own
distance from the reference register as the difference between the two.

Port budgets, in ps, against the reference register's arrival:

===============================================  ========  ==================  ====================
Ports                                            Clock     Input min, max      Output min, max
===============================================  ========  ==================  ====================
rx_valid, rx_i, rx_q                             dsp_clk   0, 400
ch_valid, ch_i, ch_q, ch_num                     dsp_clk                       0, 500
hresetn, hsel, haddr, htrans, hwrite, hsize,     hclk      0, 1800
hwdata, hready
hreadyout, hresp, hrdata, irq                    hclk                          0, 1600
scan_en, test_mode, scan_in                      dsp_clk   0, 400
scan_out                                         none                          at most 1000 from
                                                                               the clock edge
                                                                               (set_max_delay)
dsp_rst_n                                        none      at most 1000 to
                                                           its synchronizers
                                                           (set_max_delay)
===============================================  ========  ==================  ====================

In the block's own timing of run signoff-8's views, the tightest port paths are the setup of ch_num[2] (167.9 ps at
SS) and the hold of rx_q[5] (21.8 ps at SS, -1.7 ps at TT and -4.9 ps at FF). Those figures leave out the block's own
port driver, as the models do. Sign-off times the ``rx_`` inputs through a BUFx2 and passes them at every corner, so a top
that drives ``rx_`` with a real cell must give at least 5 ps of delay to the pin at FF (release 1.2's views read no port
below +15.5 ps).

Resets
------

The resets are described in *Interface*, section Resets. For the integrator:

=================  ======================================================================================
Reset              Effect and timing
=================  ======================================================================================
dsp_rst_n alone    Clears the datapath, the frame count and alignment, FRAME_COUNT and EARLY_COUNT, and
                   sweeps the channel state (phase and history) while keeping the coefficients and each
                   channel's enable, bin and step. Asynchronous, synchronized by two flip-flops. If it is
                   first sampled high at dsp_clk edge E1, the first accepted sample is the one at E3.
hresetn alone      Clears IRQ_ENABLE and IRQ_STATUS. The datapath keeps running. Asserts at any time and is
                   released synchronously to hclk. An address phase at the first rising hclk edge with hresetn
                   high is served.
Both together      As dsp_rst_n alone, and the sweep clears every channel entry whole. Power-up must assert
                   both. They count as together when hresetn is low at an hclk edge at least 4 ns before
                   dsp_rst_n rises. A host reset first sampled low at an hclk edge less than 4 ns before
                   dsp_rst_n rises may also clear it.
Pulse              At least three hclk periods (12 ns) for either reset. Both clocks must run at their rates
                   throughout each reset pulse.
First host access  After dsp_rst_n, an address phase at hclk edge H3 or later is served if dsp_rst_n is
to the dsp side    first sampled high at H1. Accesses to the channel table wait until the sweep ends (about
                   520 dsp_clk cycles).
=================  ======================================================================================

Scan
----

Every flip-flop is a scan flip-flop, in eight chains balanced to within one flip-flop. They are stitched by placement and
ordered again after the clock tree, so that neighbours in a chain share a clock driver.
Run signoff-8 shifted 17,873 scan flops in 6,897 cycles, so each chain holds 2,234 or 2,235 flops. The 178 spare
flops are on no chain. Each chain starts at a flip-flop on an ungated dsp_clk, whose clock sits with the port
registers, and ends on a dsp_clk flip-flop, because scan_out's budget counts from dsp_clk. scan_en selects the scan
input of every flop, and test_mode holds every clock gate open. Both are low in the functional mode. In shift both
are high, and dsp_clk and hclk run at 100 MHz in phase. Chain 7 passes from dsp_clk to hclk and back, with a lockup
latch (DLLx1) at each change of clock. scan_out is bounded to 1,000 ps in the functional mode and timed to dsp_clk
with a budget of 500 ps in shift.

Timing model
------------

The models are written at SS, TT and FF, each in a session with that corner alone and from the functional mode's
constraints without set_driving_cell, so that no arc holds the block's own port driver. The top times its own drivers
and loads against them.

The models leave out:

- the shift mode, for which only the SDC and the netlist are handed over,
- the set_max_delay bounds on scan_out and dsp_rst_n, which the writer drops (a warning says the model may be too
  tight there), so the top must bound these ports itself,
- the common clock path between a port register and the reference register, whose credit the block's own timing
  takes and the model cannot,
- the SRAMs' own corners: their views are typical only, derated by 10% in the block, so every path through an SRAM
  is an estimate at SS and FF.

The integration check measured how far the models differ from the block's own timing. It compared 640 port checks
(setup and hold of 160 ports at SS and FF) on run signoff-8's views. The largest difference was 18.5 ps, with the model
worse than the block on the hold of ch_i[6] at SS, and the model was at most 0.1 ps better than the block (hold of
rx_i[2] at SS). The check allows 10 ps better and 50 ps worse, because a model that reads a path better than the block
would hide a miss at the top, while one that reads it worse only costs margin.

Integration check
-----------------

``make integration-check`` runs ``scripts/integration/check_views.tcl`` in OpenROAD on ``build/views/`` alone. It
reads the kit's technology LEF, the abstract and the SS and FF models, writes a test top that takes every port of
the block to a port of its own, and places the block 10 um inside a die that leaves the notch to a stand-in of the
receive block (a placement blockage and an obstruction on M1 to M7). It fails when

- SIZE is not the 359.424 x 224.640 um bounding box, or the OVERLAP outline is missing, overlaps itself, leaves the
  box, covers the notch or differs from the L's area,
- the abstract names a layer that the M1 to M7 technology has not,
- a signal pin lies on no edge of the L, or a supply pin lies off the M7 straps,
- any shape of the placed block overlaps the stand-in,
- a port path is timed on one side only, or the model's slack differs from the block's beyond the limits above.

Clock ports, and ports under set_max_delay or set_false_path, are not compared. ``make integration-check-case`` runs
the same check on a copy of the views whose abstract closes the notch, and passes only if the check reports a miss.
On run signoff-8's views the check passed, and failed on the copy::

    integration_check: PASS 2 outline rectangles, 179 signal pins (left 41 bottom 113 notch_vertical 25), supply
    straps VDD 54 VSS 57; 640 port checks at SS and FF, largest difference -18.5 ps (hold of ch_i[6] at SS), most
    optimistic +0.1 ps (hold of rx_i[2] at SS), limits +10 and -50 ps

    outline rectangle (0.000, 0.000, 359.424, 224.640) covers the notch (233.712, 123.660, 359.424, 224.640)
    integration_check: FAIL 9 findings; 1 outline rectangles, ...

Revision B
----------

Revision B is the same block changed in metal only: it adds the dsp-reset interrupt, IRQ_STATUS and IRQ_ENABLE bit
1, and reads 0x02 in ID bits 7:0 (*Interface*, section Revisions). The integrator sees no change of pin, outline,
port budget or supply: ``make views_rev_b`` writes revision B's views into ``build/views_rev_b/``, whose abstract and
pin order equal revision A's byte for byte, and irq keeps its pin, its budget and its port buffer. The new function
shows only on the bus and on irq. The new flops are off the scan chains, so the scan patterns of revision A still
shift, and 17,873 flops stay on the chains. ``colobus_chnl_spares_used.csv`` lists the 32 spares that the ECO uses,
with the nets on their pins, and the spare list marks them used.

The ECO changes the metal masks M1 to M5 and the via masks V1 to V4 only. ``make eco_masks`` compares revision A's
GDS with revision B's, layer by layer after flattening (run signoff-9):

==========  ===========  =================
Mask        Shapes in A  Shapes that differ
==========  ===========  =================
M1          3,976,881    185
V1          5,761,960    185
M2          1,488,417    940
V2          571,878      348
M3          1,053,858    894
V3          210,705      189
M4          415,216      440
V4          155,674      79
M5          218,934      119
==========  ===========  =================

Every other layer, the base layers (well to LISD, SDT, LVT, BOUNDARY), V0, V5, M6, V6 and M7 included, is the same
shape for shape, and no cell instance moved: 236 via instances are only in A and 565 only in B, all on M1 to M5.

Revision B's figures come from run signoff-9, in which a clean checkout of commit 66b078c built both revisions and
sign-off judged each (``SIGNOFF PASS`` for both, and again with the release bars on the same build). Its timing differs from revision A's only around the ECO. The worst
setup slack is +40.8 ps at SS and the worst hold slack +11.0 ps at FF (revision A +41.8 and +11.1 ps), the port
registers of dsp_clk lie within 12.8, 9.2 and 6.7 ps of the registers' mean at SS, TT and FF and those of hclk within
6.8, 6.9 and 6.8 ps, the two new flops among them, and power on the workload run is 53.01 mW. The new flops arrive
2.5, 3.8 and 4.3 ps from the mean of all hclk registers. The views' clock insertion and the integration check are as
revision A's: on revision B's views the check passed with 640 port checks and a largest difference of -18.5 ps, and
its notch-closed case failed with 9 findings.

Not run
-------

- No top was routed, so the check shows that the pins lie on the edges, not that a router reaches them through the
  abstract's obstructions, which cover the pins' own layers up to the edge.
- Flat timing of a top with the block's netlist and SPEF was not run, so the models were compared with the block
  alone, not with a flat top.
- The receive block's own abstract was not at hand, so the stand-in has the notch's size and no pins.
- ASAP7 has one set of RC rules, so the three SPEF files hold the same extraction and differ only in the rounding
  of a few hundred values.
