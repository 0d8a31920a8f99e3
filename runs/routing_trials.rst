Routing trials
==============

Two trials took the flow past placement before the whole RTL existed.

route-trial-1 (commit 4dfcc47) used a stand-in netlist of about 34,000 cells on the plan's first arrangement, with six
FFT banks turned (R90 and R270) around the short leg. Global routing had no overflow, but detailed routing stopped::

    [ERROR DRT-0073] No access point for u_fft_mem/u_bank_2/u_macro/ce_in (fakeram_256x64). 666 pins have none

The turned banks' M4 pins lay off the tracks. Shifted onto them, the banks still gave about 1,490 violations, 1,440 of
them M4 spacing against the banks' own supply pins, because the kit's M4 to M5 via is wider along the pin edge. The
``rx_`` pins on the notch's edge gave 50 more (DRT-9950), since the router treats the notch as wide metal.

The fix (commit 78746e5) stands all eight FFT banks upright in columns that face a 20 um channel at the short leg's
centre, puts every bank pin on an M4 track, and sets the ``rx_`` pins 0.096 um inside the notch's edge.

route-trial-2 (commit 78746e5) routed the design without its FFT engine (38,141 synthesized cells) on that floorplan:

==========================  ==========
Figure                      Value
==========================  ==========
Global route overflow       0
Router violations           0
Setup at SS, extracted      +49.8 ps
Hold at SS                  +30.5 ps
Hold at FF                  -4.0 ps
==========================  ==========

The hold miss was one scan input path. The hold repair of the final stage was not run in this trial.
