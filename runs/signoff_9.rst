Ninth sign-off run
==================

Run signoff-9 is the whole run of ``make signoff`` on commit 66b078c, the first with revision B. A clean checkout beside
the locked limits, with an empty build folder, rebuilt revision A from synthesis to GDS and its views, applied the ECO
and wrote revision B's views, then ran the sign-off command with ``--record`` and four cores on
``signoff/colobus_chnl.toml`` and on ``signoff/colobus_chnl_rev_b.toml``, one after the other, each followed by its
own checks. A CI rehearsal and the review of the ECO layout ran beside it. The sign-off command took about 4,500 s for
each revision.

Revision A's final DEF is release 1.3's (SHA-256 5b0d69410faa390d...), which the ECO checks before it starts.
Revision B's final DEF (SHA-256 0368abbd189fd19f...) equals the one of run eco-2 in the working build.

Verdict: ``SIGNOFF PASS`` for both. Revision A: 28 checks passed, none open. Revision B: 29 checks passed, none open,
frozen included. ``make signoff: PASS``, with every own check of both revisions passing. ``runs/signoff.csv`` holds
revision A's 31 figures, unchanged, and revision B's 31. The release bars followed on the same build (Release bars,
below).

===============  =================================  ==================================================================
Check            Revision A                         Revision B
===============  =================================  ==================================================================
lock, size       pass, 96,614 cells                 pass (the same locked limits), 96,548 cells
design, bench    pass, 16 runs                      pass, 16 runs; the six directed runs as an extra bench
coverage         98.3% lines, 97.6% branches        98.3% lines, 97.7% branches
mutants          27 of 30, 19 of 20 control         27 of 30, 19 of 20 control, the same survivors, none in new logic
gatesim          24 of 24                           24 of 24, on the patched RTL's synthesis and the ECO netlist
equiv            17,887 of 17,887 registers         17,889 of 17,889 registers, against the patched RTL's synthesis
rtl              17,281 of 17,887 proved            17,284 of 17,889 proved, against the patched RTL; no difference
                                                    in 64 random runs
structure,       pass                               pass
crossings
frozen           N/A (nothing frozen)               12 of 12: base layers, placement, ports, pins, pin order, outline,
                                                    clock tree (two allowed changes, the new flops), M6, M7, V5, V6
goals            4 of 4                             8 of 8: cells added, removed, moved and resized 0;
                                                    nets_rerouted 64 (computed)
placement, grid  pass                               pass
routing, lvs     pass; 117,038 signal nets          pass; 117,070 signal nets, none open
drc              pass, 89,608 stock markers         pass, 89,608 stock markers, not judged
slack            +41.8 ps setup SS, +11.1 ps hold   +40.8 ps setup SS, +11.0 ps hold FF
                 FF
clocks           dsp_clk port skew 12.8, 9.2,       dsp_clk 12.8, 9.2, 6.7 ps; hclk 6.8, 6.9, 6.8 ps over 316 port
                 6.7 ps; hclk 7.0, 7.0, 6.9 ps      registers, the two new flops among them; slew at TT 30 ps
electrical       worst slew 210.4 ps at SS          the same
power, ir        53.01 mW; VSS 1.21%, VDD 1.06%     53.01 mW (clock network 2.909 against 2.908); the same drop
antenna          N/A, the kit has no antenna rules  N/A, the kit has no antenna rules
record           N/A, figures written               N/A, figures written
===============  =================================  ==================================================================

Excerpt::

    SIGNOFF PASS colobus_chnl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS colobus_chnl_rev_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From revision B's report::

    frozen base_layers pass 0 changes
    frozen clock_tree pass 0 changes (frozen.except allows 2 changes)
    frozen layer/M6 pass 0 changes
    frozen layer/M7 pass 0 changes
    frozen layer/V5 pass 0 changes
    frozen layer/V6 pass 0 changes
    goals cells_added pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    equiv registers pass 17889 of 17889 registers' next states proved equal to the synthesised netlist
    setup/func/SS pass 0.040807 ns (at least 0), u_farrow.a_bin[0]$_DFFE_PP_/QN to u_bin_select.sel_bank[2]$_DFFE_PP_/D
    hold/func/FF pass 0.011023 ns (at least 0), rx_q[5] to u_capture.sample_q[5]$_DFF_P_/D
    port_skew/func/FF/hclk pass 0.0067557 ns (at most 0.2), ... 0 of 316 port registers over

Revision B's own checks::

    output_hold: PASS worst hold to the outputs at FF: func +34.3 ps, shift +34.3 ps; limit +5 ps
    off the chains with SE and SI tied: spare_43_sdfh_0, spare_43_sdfh_lvt_0
    SCAN PASS 8 chains, 17873 scan flops, 6897 cycles shifted
    XCHECK PASS 12058 dsp cycles from the all-X state, 44 outputs, no unknown control output
    eco_masks: PASS unchanged: base V5 M6 V6 M7; 41 layers, changed: M1 M2 V1 V2 M3 V3 M4 V4 M5;
      801 cell instances differ, 0 of them base
    eco_masks-bad: every bad layout was caught
    scan_faults: PASS 119 sites, 238 faults; untestable 115 as is (40 also with the new flops chained),
      98 with hresetn held low in the last shift cycle
    eco_scan_faults-bad: every bad table was refused
    eco_scan_shift-bad: refused, as it should be

Revision A's own checks passed as in run signoff-8: SLVT 0%, straps at most 21.8% (M7), no shape above M7, L
utilization 49.0%, the read rule at five cells, output hold +34.3 ps, scan shift through 17,873 flops, the four-state
reset check.

The worst new paths, from ``make eco_new_paths`` in the run: setup +636.4 ps at SS, from ``u_ahb_slave.response[1]``
through the patch into ``hrdata[1]``; hold +82.3 ps at FF, from ``u_ahb_slave.u_sync_dsp_reset.stage2`` into the new
status flop ``spare_43_sdfh_lvt_0``. From the new flops: setup +1,840.9 ps at SS into irq. No path through the ECO's
cells needed a hold buffer, so the groups' BUFx2 spares stay unused.

Figures from checks that changed after the run
----------------------------------------------

The review of the ECO layout found that ``make eco_port_clocks`` compared the new flops with a spread that they had
widened, and that ``make eco_new_paths`` hid the spare outputs above 100 ps (DR-37, DR-40). Both were changed after
commit 66b078c (ad356fe), and the changed scripts were run on this run's build and on eco-2's, which has the same final
DEF:

- ``make port_clocks`` with the new flops measured apart: dsp_clk's port registers within 12.5, 9.1 and 7.0 ps of the
  mean of all its registers at SS, TT and FF (at most 30). The new flops lie 2.5, 3.8 and 4.3 ps from the mean of all
  hclk registers, within sign-off's hclk port-register figures of release 1.3 (7.0, 7.0, 6.9 ps). From the hclk port
  registers' own mean they lie 4.4 ps away at FF, where the widest of the others is 4.2 ps.
- Five of the 32 spare outputs read above 100 ps at SS (``spare_43_inv_0`` 109.3 ps, ``spare_57_oai22_0`` 105.2,
  ``spare_43_nand2_1`` 104.5, ``spare_57_nand2_0`` 103.7, ``spare_43_nand2_0`` 103.1), on hclk paths. The slowest
  transition on a rerouted net is 158.1 ps at SS on the tap ``net5528`` (139.1 ps in revision A).
- The flow's own timing of revision B reads worst setup +33.2 ps at SS (+34.3 in revision A, on the same path, with
  0.47 fF of new coupling to ``net5528``) and worst hold +11.7 ps at FF in its two-corner session.

``make integration-check`` passed on revision B's views of this run (640 port checks,
largest difference -18.5 ps, hold of ``ch_q[9]`` at SS), and its notch-closed case failed with 9 findings as it should.
Sign-off's DRC ran on 166 of the die's 828 windows that its seed draws. The review ran the kit's deck on clips around
the ECO in both revisions and found one more marker of the stock rule M4.S.5 in revision B (DR-41).

.. image:: images/eco_2.png
   :width: 500

The picture shows the 64 nets routed again over the cells around them, and the spares and roots they join: group 57
above, group 43 below with the two new flops, and the nets between them. It was drawn from this run's layout before
the frame took in the tap nets' far pins.

Release bars
------------

After the recorded run, ``signoff run --release -j 4`` ran on the same build for each configuration, one after the
other, with the recorded ``runs/signoff.csv``. Revision B (19:42 to 20:49): ``SIGNOFF PASS``, 30 checks passed, the
33 record items within their tolerance, coverage and mutants bound by the design's own bench alone as a release
requires (98.3% of lines, 97.7% of branches, 27 of 30 and 19 of 20)::

    PASS  frozen       12 of 12 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS colobus_chnl_rev_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision A (20:49 to 21:39): ``SIGNOFF PASS``, 29 checks passed, the 33 record items within their tolerance::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS colobus_chnl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
