Routed design
=============

Run route-1 took commit 5a50c29 (TAPS 3, the FFT engine's trees in three register stages) from synthesis to GDS with
``make eco gds``. The layout tool's own timing after each stage, setup and hold in ps with extracted parasitics from
detailed routing on:

=====================  =========  =========  ========  ========
Stage                  Setup SS   Hold SS    Setup FF  Hold FF
=====================  =========  =========  ========  ========
placement (place-4)    -10.0      not timed
clock tree             -37.4      -83.6      +255.5    -77.0
post-tree repair       +28.0      +32.7      +249.9    +15.0
global route, repair   +21.5      +30.2      +267.0    +15.0
final and ECO          +29.9      +40.4      +292.5    +14.7
=====================  =========  =========  ========  ========

Global routing had no overflow and detailed routing ended with no violation. Two earlier tries overflowed at the foot of
the short leg, on M6, which is the only free horizontal layer over the FFT bank columns. Placement density went from
0.50 to 0.38 (overflow 18, 3, 1) and the capacity held back on M6 from 0.25 to 0.05 (overflow 4, then 0), with the
extra FFT engine registers of commit cd29e8f in between.

The tree and repair added 868 clock buffers and 6,971 hold buffers, most of the latter at the SRAM inputs and the scan
inputs, for 120,881 standard cells without fill. Each run from synthesis to GDS takes about seven minutes on eight
threads.

FFT read paths at placement (DR-7), from each bank's read data through the 8:1 selection to its register:

======  =========  ========
Bank    Slack ps   Wire um
======  =========  ========
0       247.9      300.3
1       211.2      270.7
2       254.0      320.4
3       206.9      290.8
4       238.7      356.5
5       174.6      326.9
6       255.5      228.1
7       252.7      264.2
======  =========  ========
