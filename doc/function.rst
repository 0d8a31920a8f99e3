Function and numeric formats
============================

Colobus-CHNL splits one complex stream of 500 MS/s into K = 780 channels on a raster of 641.03 kHz with a
weighted-overlap-add (WOLA) analysis filter bank and a 780-point prime-factor FFT, then resamples up to 256 selected
channels with a cubic Farrow interpolator. The method follows *Wideband Channelisation Techniques for Software Defined
Radio*, section 3.1 (the WOLA or polyphase FFT) and section 3.2 (mixed-radix FFT designs). This chapter defines every
result bit-exactly. The reference model computes the same integers, and the testbench compares every output word.

Notation
--------

All values are two's complement integers unless stated. For an integer ``v`` and a shift ``s >= 1``:

- ``rnd(v, s) = floor((v + 2^(s-1)) / 2^s)``, rounding half up (an arithmetic right shift after adding half an LSB),
- ``satN(v)`` clamps ``v`` to ``[-2^(N-1), 2^(N-1) - 1]``.

Complex values are pairs (I, Q). A complex value times a real integer multiplies both parts. A complex product is
``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``, computed exactly. Sums are exact. Rounding and saturation happen only
where this chapter says so, so the order of additions inside a sum does not change the result.

Frames
------

Accepted samples are numbered ``n = 0, 1, 2, ...`` from the release of the dsp reset. Frame ``m`` holds samples
``585m`` to ``585m + 584``, so D = 585 and a frame arrives every 1,170 cycles at the full input rate. ``T`` is the
top-level parameter ``TAPS`` (3 to 5, default 3) and ``L = 780T`` is the window length.

A frame is *eligible* when ``585(m + 1) >= L``, that is when its window holds only samples taken after the reset:

======  ===================  ===============================
T       first eligible m     samples before the first output
======  ===================  ===============================
3       3                    2,340
4       5                    3,510
5       6                    4,095
======  ===================  ===============================

An eligible frame is *processed* unless it is early. Let ``c(m)`` be the dsp_clk cycle in which the last sample of
frame ``m`` is accepted. Frame ``m`` is early when some frame was processed since the reset and ``c(m) - c(p) < 1170``,
where ``p`` is the last processed frame. An early frame is not processed: it produces no output, the early-frame
count increments and the overrun interrupt flag is raised. Its samples are still stored, and the frame numbering goes
on, so later frames keep their phase.

Window and fold
---------------

The window of processed frame ``m`` starts at sample ``s = 585(m + 1) - L``. With ``h[i]`` the 16-bit coefficients
(``i = 0 .. L-1``) and ``x[n]`` the 12-bit input samples, the fold output is, for ``p = 0 .. 779`` and separately for
I and Q::

    u[p] = sat18( rnd( sum_{t=0}^{T-1} h[p + 780t] * x[s + p + 780t], 11 ) )

``h[0]`` weights the oldest sample of the window.

Prime-factor FFT
----------------

The transform is ``X[k] = sum_p u[p] W^(pk)`` with ``W = exp(-j 2 pi / 780)``, factored as 780 = 4 x 15 x 13 with no
twiddle factors. Each point of the transform has a *slot* ``n`` in 0 .. 779, written with its residues
``r4 = n mod 4``, ``r15 = n mod 15`` and ``r13 = n mod 13``. Before the transform slot ``n`` holds ``u[n]``. Three
stages then work in place, each on groups of slots that share two of the three residues:

========  =============  ============  ===========================================
Stage     Group size     Groups        Result
========  =============  ============  ===========================================
radix-4   4 (r4 varies)  195           ``sat18(rnd(sum_a v[a] * (-j)^(a b), 2))``
radix-15  15             52            ``sat18(rnd(sum_a v[a] * C15[(a b) mod 15], 15))``
radix-13  13             60            ``sat18(rnd(sum_a v[a] * C13[(a b) mod 13], 16))``
========  =============  ============  ===========================================

In a group, ``v[a]`` is the value in the slot whose varying residue is ``a``, and the result for index ``b`` is written
to the slot whose varying residue is ``b``. The constants carry 12 fraction bits::

    CN[j] = ( round(4096 cos(2 pi j / N)), -round(4096 sin(2 pi j / N)) )

``round`` goes to the nearest integer (no constant lies half way). The radix-4 stage has no multiplication. With the
constants at 4,096, the radix-15 result is scaled by 1/8 and the radix-13 result by 1/16, so the three stages together
scale the transform by 1/512.

After the third stage slot ``n`` holds bin ``k`` with::

    k2 = (13 r15 + 15 r13) mod 195
    k  = (195 r4 + 4 k2) mod 780

and conversely bin ``k`` lies in the slot with ``r4 = 3k mod 4``, ``r15 = 13k mod 15`` and ``r13 = 5k mod 13``.

Phase correction
----------------

The window of frame ``m`` starts at sample ``s``, and ``s = 585(m + 1) (mod 780)``, so the bins of frame ``m`` are
rotated to a common time origin by ``(-j)^e`` with::

    q = 3(m + 1) mod 4
    e = (k mod 4) q mod 4

============  ==============
e             (I, Q) becomes
============  ==============
0             (I, Q)
1             (Q, -I)
2             (-I, -Q)
3             (-Q, I)
============  ==============

Every negation is ``sat18(-v)``, so -131,072 becomes +131,071. The corrected bin is the channel's input sample
``z`` (18-bit I and Q).

Farrow resampler
----------------

Each channel ``c`` (0 to 255) has a configuration and a state:

=========  ==========  ==========================================================
Field      Format      Meaning
=========  ==========  ==========================================================
enable     1 bit       the channel is processed
bin        10 bits     FFT bin, 0 to 779 (larger values read bin ``bin - 780``)
step       U8.16       input samples per output sample, 1.0 to 255.99998
phase      U8.16       time of the next output, in input samples from ``x2``
x1, x2,    18-bit I/Q  the three previous input samples, ``x1`` the newest
x3
=========  ==========  ==========================================================

A step below 1.0 (below 0x010000) is taken as 1.0, so the resampler only decimates. For every processed frame, the
enabled channels are taken in increasing channel number. With ``z`` the channel's new sample:

1. If the integer part of ``phase`` is 0, an output is produced with ``mu = phase[15:0]`` (below), and then
   ``phase = phase + step - 1.0``. Otherwise ``phase = phase - 1.0`` and there is no output.
2. The history shifts: ``x3 = x2``, ``x2 = x1``, ``x1 = z``.

A disabled channel produces nothing and its state does not change. Because the step is at least 1.0, a channel
produces at most one output a frame, and with a step of exactly 1.0 it produces one every frame.

The output is the cubic convolution (Catmull-Rom) interpolant between ``x2`` and ``x1`` at fraction ``mu / 65536``,
computed in Horner form separately for I and Q, with ``a = x3``, ``b = x2``, ``c = x1`` and ``d = z``::

    d1 = c - a
    d2 = 2a - 5b + 4c - d
    d3 = d - a + 3(b - c)
    h2 = d2 + rnd(mu * d3, 16)
    h1 = d1 + rnd(mu * h2, 16)
    y2 = 2b + rnd(mu * h1, 16)
    out = sat16( rnd(y2, 3) )

``y2`` is twice the interpolated value, so ``out`` is the interpolant divided by 4 and rounded to 16 bits.

Reference accuracy
------------------

The reference model checks this fixed-point chain against a floating-point channelizer (a direct DFT of the weighted
window and the same cubic interpolant in double precision). Its stated bound and measured error are in the model's
own report (``make model-check``).
