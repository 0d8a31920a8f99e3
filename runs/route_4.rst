Fourth routed design
====================

Run route-4 took commit 2867f99 from synthesis to GDS. It answers the two misses of run signoff-3 in the layout alone,
with the RTL of route-3. Global routing had no overflow, and detailed routing ended with no violation.

Each SRAM's clock buffer is now placed beside the register leaf buffer nearest the macro and fed from that leaf
buffer's own input net, so the macro is clocked at the registers' depth and the feeding net gains one pin where it
already had one. In route-3 the buffers stood at the macros, and their feeding nets' wires of up to 48 um split the
output registers' clocks by 83 ps. An intermediate run fed each buffer from the leaf net itself. That clocked the
macros one buffer later than the registers and took 12,794 hold buffers, against 9,995 here.

Each bump column now carries twelve M7 straps instead of eight, six of each net, because sign-off's grid model gives
M7 0.4 ohm a square and the VSS drop of signoff-3 came from the 40 um of strap between the right-hand FFT banks and
their VSS bump. Straps of 1.0 um in the intermediate run broke the deck's 0.64 um limit on M7 width (M7.W.2, 68
markers), so the straps keep their 0.544 um width.

=====================  =========  =========  ========  ========
Stage                  Setup SS   Hold SS    Setup FF  Hold FF
=====================  =========  =========  ========  ========
global route           +27.4      +40.4      +304.1    +15.0
final and ECO          +38.4      +40.7      +312.6    +15.2
=====================  =========  =========  ========  ========

=====================  ========  ========
Cells after routing    route-3   route-4
=====================  ========  ========
clock buffers          1,009     1,203
hold buffers           9,814     9,995
other buffers          4,603     4,688
inverters              23,263    23,104
taps                   7,596     7,596
logic and flip-flops   77,545    77,625
total, fill excluded   123,830   124,211
=====================  ========  ========

.. image:: images/route_4.png
   :width: 600

The own checks on the routed layout::

    strap_share: PASS tracks taken by straps over the core: M3 2.7% (268 of 9,984, 67 straps), M4 5.4% (252 of 4,669,
    138 straps), M5 8.5% (636 of 7,488, 134 straps), M6 15.9% (556 of 3,502, 84 straps), M7 21.2% (1,188 of 5,616,
    108 straps); limit 25% a layer
    fft_read_rule: PASS 288 rd_out bits of 8 banks into 144 registers, at most 5 cells deep (limit 6); 224 bits unread
    l_utilization: FAIL L utilization 50.2% (band 44% to 52%; cells 17,312.9 um2 + macros 16,822 um2 over the L's
    68,047 um2); 116,601 placed standard cells against 50,000 planned, ceiling 100,000

SLVT cells are 0% of 116,601 standard cells (slvt_share).
