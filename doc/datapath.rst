Search arithmetic
=================

This page defines every number that the search computes, bit for bit, so that
the reference model and the RTL give identical results. All
values are two's complement unless marked unsigned. ``>>`` is an arithmetic
shift right (rounding towards minus infinity). ``sat127(x)`` clamps ``x`` to
the range -127 to 127. Frequencies and phases are in units of 2^-16 cycle,
held in 16 bits that wrap.

Samples and dwell buffer
------------------------

A sample is ``sample_i`` and ``sample_q``, 8 bits each. The sample that
arrives with ``sample_dwell`` high is sample 0 of a dwell, and the next 1,023
valid samples are samples 1 to 1023. Samples ``2k`` and ``2k+1`` form word
``k`` of the bank:

======== =====================
bits     content
======== =====================
[7:0]    I of sample 2k
[15:8]   Q of sample 2k
[23:16]  I of sample 2k+1
[31:24]  Q of sample 2k+1
======== =====================

``z[n]`` below is sample ``n`` of the bank, as a complex number ``zi + j·zq``.

Hypotheses
----------

For hypothesis ``h`` (0 to 7) the derotation frequency is

``f_h = window_freq + (h - 4) · window_step``  (16 bits, wrapping; ``window_step`` unsigned)

so hypothesis 4 is the window's centre.

Replay stream
-------------

``T`` is TAPS and ``P = ceil(256 / T)`` the number of passes. For each
hypothesis the replay delivers a stream of ``P·1024 + T`` samples. Element
``m`` of the stream, for ``m = -1, 0, 1, ... , P·1024 + T - 2``, is sample
``z[m mod 1024]``, so the stream starts with sample 1023 and then runs
circularly from sample 0. With ``T = 64`` a stream has 4,160 elements.

The replay cannot stall. Once a search starts, its eight streams are read
from the bank one word per clk_half cycle and leave the replay one element per
clk_fast cycle, with no input or port that can hold them, and the next
hypothesis's stream follows at once. Only ``rst_n`` ends a stream early. The
correlator asserts that no element is missing inside a stream.

Derotator
---------

The phase of stream element ``m`` is ``phi_m = ((m + 1) · f_h) mod 2^16``, so
it starts at 0 and grows by ``f_h`` per element. With ``a = phi_m[15:8]``
(unsigned, 0 to 255)::

    C(a) = nearest integer to 127·cos(2π·a/256)      (halves away from zero)
    S(a) = nearest integer to 127·sin(2π·a/256)
    zi'  = sat127((zi·C + zq·S + 64) >> 7)
    zq'  = sat127((zq·C - zi·S + 64) >> 7)

This multiplies the sample by ``exp(-j·2π·a/256)``.

Differential product
--------------------

For ``m >= 0``, with ``z'`` the derotated element ``m`` and ``p'`` element
``m - 1``::

    di_m = (zi'·pi' + zq'·pq') >> 8
    dq_m = (zq'·pi' - zi'·pq') >> 8

Both lie within -127 to 126, so a product fits 8 bits.

Correlator
----------

The reference holds 256 bits ``r[0..255]``. They are the tap signs themselves:
bit 0 is a weight of +1 and bit 1 a weight of -1. Because the correlator sees
differential products, ``r[n]`` is the exclusive OR of transmitted chips
``c[n]`` and ``c[n-1]`` (``r[0]`` correlates with the symbol ahead of the
start of superframe and carries no information). The weight of chip ``n`` is
``w_n = 1 - 2·r[n]`` for ``n < 256`` and ``w_n = 0`` for ``n >= 256`` (the
masked taps of the last pass when ``P·T > 256``).

For every stream element ``m >= T - 1`` the correlator gives one segment sum.
With ``p = floor((m - T + 1) / 1024)`` (the pass) and
``j = (m - T + 1) mod 1024``::

    S_m = sum over k = 0 .. T-1 of  w_(p·T + k) · d_(m - T + 1 + k)      (I and Q alike)
    offset o = (j - p·T) mod 1024

Each pass therefore visits all 1,024 offsets once, pass ``p`` starting at
offset ``(-p·T) mod 1024`` (832 for the last pass at ``T = 64``). An offset is
visited again ``T`` elements after its previous visit at the earliest, at a
pass boundary. A segment sum fits 16 bits.

Accumulator and peak
--------------------

The accumulated sum of offset ``o`` is ``A_h(o) = S_p0(o) + S_p1(o) + ... ``
over the passes, in 16 bits for I and Q. Because ``|d| <= 127`` and at most
256 weights are non-zero, ``|A| <= 32512``, so the sum never wraps.

The peak of hypothesis ``h`` is the offset ``o*`` within 0 to 768 whose
in-phase part ``Re A_h(o)`` is largest, the lowest such offset on a tie.
Offsets above 768 are left out because the start of superframe would then
wrap past the end of the bank. The peak report carries ``h``, ``o*``,
``Re A_h(o*)`` and ``Im A_h(o*)``.

The best hypothesis of a dwell is the one with the largest peak I, the lowest
``h`` on a tie.

Angle
-----

The angle of a peak is computed by a vectoring CORDIC of 14 iterations on 19
bit intermediates::

    if I < 0:  x = -I, y = -Q, z = 32768      else:  x = I, y = Q, z = 0
    for i in 0 .. 13:
        if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
        else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]
    angle = z mod 2^16
    A = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

A product's angle is ``2π·(f_c - f_h)`` per symbol for a carrier offset
``f_c``, so the estimate of the carrier frequency is
``f_est = f_hbest + angle(best peak)`` (16 bits, wrapping).

Superframe format indicator
---------------------------

The SFFI is the 32 symbols that follow the start of superframe, samples
``o* + 256`` to ``o* + 287`` of the best hypothesis's offset. It can only be
decoded when ``o* <= 736``. The partition then replays those 32 samples
through the derotator with the phase ``phi_n = (n · (f_hbest + angle)) mod
2^16`` for ``n = 0 .. 31``, which takes out both the hypothesis and the
residual rotation, and sends each result ``y_n`` as 6-bit I and Q
(``y_i'[7:2]``, ``y_q'[7:2]``).

The top decodes the index as a complex Hadamard transform::

    Y_r = sum over n = 0 .. 31 of  H(r, n) · y_n,     H(r, n) = (-1)^popcount(r AND n)
    M_r = |Re Y_r| + |Im Y_r|
    sffi_row = the r (0 to 31) with the largest M_r, the lowest on a tie

A constant phase is left in ``y_n``, so the magnitude is used. Note that the
symbols are not differentially decoded. A transmitted row 16 (sixteen
symbols of +1, then sixteen of -1) gives ``M_16 = 32·(|Re y| + |Im y|)`` for
symbols of value ``±y`` and nearly 0 elsewhere.

Loop update
-----------

The beam-state entry of a beam is:

======== ============================================
bits     field
======== ============================================
[15:0]   freq, the frequency estimate
[25:16]  timing, the offset of the last hit
[26]     locked
[30:27]  misses, unsigned, saturating at 15
[63:31]  zero
======== ============================================

When a dwell's eight peaks and SFFI are in, the loop reads the beam's entry
as it stands at that moment (state ``S``), and with ``freq_w`` the frequency
that the dwell's window carried::

    hit        = lock_threshold > 0 and peak_i(best) >= lock_threshold     (signed)
    correction = f_est - freq_w                          (16 bits, wrapping, signed)
    if hit:
        shift  = loop_shift if S.locked else 0
        freq   = S.freq + (correction >> shift)
        timing = o*(best),  locked = 1,  misses = 0
    else:
        freq   = S.freq,    timing = S.timing
        misses = min(S.misses + 1, 15)
        locked = S.locked and misses < miss_limit

Applying the correction to the state current at the update, not to the state
read for the window, keeps an update from another carrier on the same beam.

A threshold of 0 or below gives no hit, whatever the peak. A dwell whose
largest in-phase peak is not positive has no correlation, so only a positive
threshold is of use. Without the first term the zero settings before the first
ring load and after ``ring_rst_n`` would lock every beam on whatever its
dwells hold. An all-zero dwell (a blanked or absent carrier) has a zero best
peak, whose angle is the sum of the CORDIC table, 18,181, and a hit on it
would move the beam's frequency by that amount.
