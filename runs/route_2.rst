Second routed design
====================

Run route-2 took commit d34dd9e from synthesis to GDS with the answers to the first sign-off run: the clock tree buffers
long clock wires after the SRAMs join it, M3 and M4 straps run at half the pitch and each bump column carries eight M7
straps. Global routing first overflowed by one track at the foot of the short leg on M6 with 0.05 of its capacity
held back, and routed with none at 0. Detailed routing ended with no violation.

=====================  =========  =========  ========  ========
Stage                  Setup SS   Hold SS    Setup FF  Hold FF
=====================  =========  =========  ========  ========
final and ECO          +28.8      +34.6      +316.5    +13.1
=====================  =========  =========  ========  ========

=====================  ========
Cells after routing    Count
=====================  ========
clock buffers          1,130
hold buffers           9,328
other buffers          4,616
inverters              23,345
taps                   7,596
logic and flip-flops   77,618
total, fill excluded   123,633
=====================  ========

The straps now take 2.7% of the M3 tracks, 5.4% of M4, 8.5% of M5, 15.9% of M6 and 14.1% of M7 (strap_share on the
placed DEF). SLVT cells are 0% of 116,023 standard cells without taps.
