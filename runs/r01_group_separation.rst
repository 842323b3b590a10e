Group separation in the model
=============================

We ran the reference model's group-separation test (``tests/model/test_model.py``) on
a group-2-only channel and on a group-1 echo, with the path delay swept from Tu/48 to
Tu/8, in 2K PP1 and 8K PP1. Three versions of the interpolator were measured in turn.

Sum and difference of grid carriers k and k + Dx after the frequency filter, as the
first plan had it, leave the path in both groups at 0 dB once the delay reaches
Tu/12 in PP1. Each lane samples a group every 2 Dx carriers, so the filter cannot
place a half-lane offset at that delay.

Splitting the groups after the transform, with a per-tap twiddle that removes the
Dx offset, fixed 8K PP1 (better than -50 dB at every delay) but not the modes that
upsample. There the real, symmetric cubic passes lane frequencies of -1/2 to 1/2
only, so paths past Tu/(4 Dx) fold to negative taps.

The fix that went in rotates every lane sample by i^j, which moves the passband a
quarter of a lane period, and lets only in-band taps into the lists, because the
out-of-band taps hold only the cubic's images (-22 dB for a path at a quarter of the
lane rate).

.. list-table:: Leakage into the wrong group, bit-exact, worst of the two channels
   :header-rows: 1

   * - mode, delay
     - sum before transform
     - split after transform
     - with rotation and band limit
   * - 2K PP1, Tu/24
     - -21.6 dB
     - -23.4 dB
     - -44.8 dB
   * - 2K PP1, Tu/12
     - 0.0 dB
     - -1.6 dB
     - -40.3 dB
   * - 8K PP1, Tu/12
     - 0.0 dB
     - -50.2 dB
     - -51.2 dB

The separable window is now -Tu/(8 Dx) to 3 Tu/(8 Dx). Over -Tu/(16 Dx) to
0.3 Tu/Dx the worst figure is -38.8 dB (2K PP1 and 4K PP3). A path at 3 Tu/(8 Dx)
shows in both groups, which the tests assert. The Doppler case (8K PP1, two paths at
+-20 Hz) gives false taps at -41.8 dB.
