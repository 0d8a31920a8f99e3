First placement
===============

Run place-3, commit 38f66e6, TAPS 3, detailed placement with scan flip-flops, eight stitched chains, clock gates,
ideal clocks, 5% OCV and 30 ps of setup uncertainty at SS.

============================  ===========================================
Figure                        Value
============================  ===========================================
Outline                       355.97 x 222.48 um, notch 35.0% x 44.9%
Utilization of the L          48.0% (cells 15,196 um2, macros 16,822 um2)
Placed cells                  110,003 (taps 7,534, buffers 4,277)
Scan chains                   8 of 1,907 to 1,908 flip-flops, 1 lockup
WNS, TNS                      -50.3 ps, -426.9 ps
check_floorplan               all eight checks pass
============================  ===========================================

The worst paths all lie in the FFT engine's multiply-accumulate trees, from the Booth rows through six carry-save levels
into ``partial_q``, and from ``partial_q`` through the last reduction and a 36-bit add into ``total``::

    -62.7 ps  u_fft_engine.lanes[1].u_lane.u_mac_i.partial_q[28] -> u_mac_i.total[31]       (place-1)
    -60.9 ps  u_fft_engine.lanes[2].u_lane.operand_q[1][0] -> u_mac_q.partial_q[9]          (place-1)

The miss is at the plan's bound of -50 ps, so the engine's trees are being split by one more register stage.

FFT read paths (DR-7), from each bank's read data through the 8:1 selection to its register:

======  =========  ========
Bank    Slack ps   Wire um
======  =========  ========
0       169.3      285.5
1       157.2      261.3
2       180.6      305.6
3       167.6      281.4
4       150.2      341.1
5       127.7      316.9
6       132.2      214.6
7       155.7      250.1
======  =========  ========

Every read meets the rule with at least 128 ps to spare. The wire exceeds the plan's budget of 200 um on every bank,
because the engine is four times the planned size and spreads over the body, while the banks stand around the short
leg. The rule itself, a register in the read cycle, holds.

.. image:: images/place_taps3.png
