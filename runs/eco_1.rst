Revision B's ECO trials
=======================

Runs eco-1 and eco-2 are the first two layouts of revision B, made by ``make eco_rev_b`` in the working build on
release 1.3's routed layout (the flow's rebuild of ffea866, whose final DEF has the SHA-256 sum 5b0d69410faa...). They
decided the mapping of the patch onto the spares. The ECO that run signoff-9 built from a clean checkout is eco-2's,
with the same final DEF.

The patch
---------

Synthesis of the patched RTL and the routed netlist differ, over 16,384 biased random patterns with scan_en and
test_mode at 0, in the next state of ``hrdata[0]`` and ``hrdata[1]``, in the new registers ``reset_irq_enable`` and
``reset_irq_status`` and in the output irq. The inserted scan outputs are not compared. Cut where a net equals one of
the routed netlist, the five cones hold 16 gates of the new netlist and read 26 nets of the layout, none of them with
wire on M6 or M7. Synthesis onto the spare kinds made 30 gates and proved them equal to the patch (in eco-2: 11 NAND2,
4 NOR2, 9 inverters, 4 AO22 and 2 OAI22). irq joins the layout at the NOR2 ``_4495_``, whose output net and the port
buffer's net after it have wire on M6 and M7. Both its inputs take the patch's inverted irq, so the two held nets keep
their pins and wires.

eco-1 (commit 974d251)
----------------------

The map placed each gate on the nearest spare of its kind, then the flops. The 30 gates landed in five groups (29, 42,
43, 56, 57), and 68 nets were routed again on M2 to M5 with no router violation. The kit has no antenna rules, so the
flow's antenna check finds nothing to judge and sign-off reports it as not applicable. Sign-off's ``--only`` runs on
this layout passed: size, structure, crossings, frozen, equiv and rtl (``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` 68), the timing group (worst setup +40.8 ps at SS, worst
hold +11.2 ps at FF, clocks, electrical, sdc, constrained, exceptions), and lock, design, bench, coverage, gatesim and
mutants of revision B's configuration (coverage 98.3% of lines and 97.7% of branches, mutants 27 of 30 and 19 of 20,
the same survivors as revision A's, none in the new logic). The mask list: M1 to M5 and V1 to V4 changed, the base
layers, V5, M6, V6 and M7 did not.

The review of the plan (DR-24 to DR-36) measured eco-1. The spread over five groups gave five new nets above the 100
ps transition that the spare pitch is derived for, up to 160.5 ps at SS on 54 um of wire, and the new flops were
placed after the gates that feed them.

eco-2 (commit a7d9345)
----------------------

The map now places the flops first, then the gates at the least cost, with the substitutes that keep their base ties
and a cost for a new group, and takes each tap beside its readers. The 30 gates use groups 43 and 57 alone, eight of
them on another kind: four AOI22 as NAND2 and a NOR2 and an INVx2 as inverters on their base ties, an OAI22 as a NAND2
with A2 and B2 moved low and an XOR2 as an inverter with B moved high. 64 nets are routed again.

==============================================  ==========================  ==========================
Figure                                          eco-1                       eco-2
==============================================  ==========================  ==========================
Spare groups used                               5                           2
Nets routed again                               68                          64
Router violations                               0                           0
Worst setup through the ECO's cells, func SS    +657.0 ps                   +636.4 ps
Worst hold through the ECO's cells, FF          +94.1 ps                    +82.3 ps
Slowest transition on a rerouted net, SS        166.6 ps                    158.1 ps (139.1 before the
                                                                            ECO, a tap net of 22 loads)
Spare outputs above 100 ps at SS                not listed                  5 of 32, up to 109.3 ps
New flops from the mean of all hclk registers,  not measured so             2.5, 3.8, 4.3 ps (sign-off's
SS, TT, FF                                                                  figures 7.0, 7.0, 6.9)
Shapes changed on M1, M2, M3, M4, M5            189, 1,005, 962, 483, 157   185, 940, 894, 440, 119
Base layers, V5, M6, V6, M7                     unchanged                   unchanged
==============================================  ==========================  ==========================

The worst hold through the ECO's cells is from ``u_ahb_slave.u_sync_dsp_reset.stage2`` into the new status flop
``spare_43_sdfh_lvt_0`` at FF, the worst setup from ``u_ahb_slave.response[1]`` into ``hrdata[1]`` at SS. Both new
flops hang on ``clknet_leaf_13_hclk``, 17.0 and 19.3 um from its buffer. The leaf is routed again, and its other 22
sinks moved 1.2 to 4.3 ps later at SS. The six old gates that drove the roots' inputs stay in place and drive nothing,
or only one another: ``u_ahb_slave._1648_``, ``_1656_``, ``_1661_``, ``_1688_``, ``_1689_`` and ``_1691_``.

``make eco_scan_faults`` on eco-2: of the 238 single stuck-at faults on the pins of the 32 spares and the four moved
root pins, 115 cannot be detected by one capture after shift with the new flops unknown, 98 if hresetn is held low in
the last shift cycle, and 40 of them would stay undetected with the flops on a chain (26 on tied spare inputs, two on
the joined inputs of ``_4495_``, 12 on patch gates whose inputs are never high together in the existing logic).

Not run on eco-2 alone: the whole sign-off, which run signoff-9 made on the same layout.