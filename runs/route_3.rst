Third routed design
===================

Run route-3 took commit 487b8d1 from synthesis to GDS. It carries the second review's RTL fixes (DR-11, DR-12), the
FFT read register shared by selection and engine lane 0, one leaf buffer for each SRAM clock pin, and the bump array
with VDD and VSS alternating along rows and columns. Global routing had no overflow and detailed routing ended with no
violation. The flow's own timing, with its extraction:

=====================  =========  =========  ========  ========
Stage                  Setup SS   Hold SS    Setup FF  Hold FF
=====================  =========  =========  ========  ========
global route           +22.0      +39.0      +327.5    +15.0
final and ECO          +23.8      +32.2      +332.3    +10.8
=====================  =========  =========  ========  ========

=====================  ========  ========
Cells after routing    route-2   route-3
=====================  ========  ========
clock buffers          1,130     1,009
hold buffers           9,328     9,814
other buffers          4,616     4,603
inverters              23,345    23,263
taps                   7,596     7,596
logic and flip-flops   77,618    77,545
total, fill excluded   123,633   123,830
=====================  ========  ========

.. image:: images/route_3.png
   :width: 600

The picture (``make route_image``) shows the standard cells of the routed design with fill left out.

FFT read rule
-------------

On route-2 the read-rule check found bank outputs seven cells from their register. Each bank output fed both the
engine's lane-0 read register beside the banks and the selection's own register in the body, and repair put two
inverter pairs on the long wire to the second. Selection reads now use the lane-0 register, since the two kinds of
read never share a cycle. On route-3 the check passes::

    fft_read_rule: PASS 288 rd_out bits of 8 banks into 144 registers, at most 5 cells deep (limit 6); 224 bits unread

Clock tree and grid
-------------------

Each of the 14 SRAMs now has a BUFx4 leaf buffer of its own, placed 1 um from its clock pin and fed from the net above
the nearest register leaf buffer, so no leaf wire crosses from the registers to a macro. The register leaves keep the
tree builder's clustering.

The VSS drop of route-2 peaked at the short leg's right edge, 51 um from the nearest VSS bump column. The bumps now
alternate VDD and VSS along every row and column, and each column's eight M7 straps alternate as well, so each bump
feeds the four straps of its own net. The strap share is unchanged (strap_share on the routed DEF)::

    strap_share: PASS tracks taken by straps over the core: M3 2.7% (268 of 9,984, 67 straps), M4 5.4% (252 of 4,669,
    138 straps), M5 8.5% (636 of 7,488, 134 straps), M6 15.9% (556 of 3,502, 84 straps), M7 14.1% (792 of 5,616,
    72 straps); limit 25% a layer

Cell count
----------

The count stays over the ceiling (l_utilization, on the placed and the routed DEF)::

    l_utilization: FAIL L utilization 48.5% (band 44% to 52%; cells 16,148.3 um2 + macros 16,822 um2 over the L's
    68,047 um2); 105,066 placed standard cells against 50,000 planned, ceiling 100,000
    l_utilization: FAIL L utilization 50.0% (band 44% to 52%; cells 17,232.9 um2 + macros 16,822 um2 over the L's
    68,047 um2); 116,220 placed standard cells against 50,000 planned, ceiling 100,000

SLVT cells are 0% of 116,220 standard cells (slvt_share on the routed DEF).
