Niihau-TRK specification
========================

.. The sections below fix the arithmetic that the RTL and the reference model
.. share bit for bit. The rest of the specification is built around them.

Arithmetic
----------

Every filter operation is an FP32 fused multiply-add on a lane,
``fma(a, b, c, na, nc) = (-1)^na * a * b + (-1)^nc * c``, computed exactly and
rounded once, to nearest with ties to even.

* A subnormal input is read as a zero of the same sign.
* A result whose rounded magnitude is below 2^-126 is flushed to a zero with
  the sign of the exact result. The rounding is done as if the exponent range
  were unbounded.
* A rounded magnitude of 2^128 or more gives an infinity of the result's sign.
* An exact zero result is +0, unless both the product and the addend are zeros
  of negative sign, which gives -0.
* A NaN input, infinity times zero, or the sum of opposite infinities gives the
  quiet NaN 0x7FC00000. Every NaN result has this one encoding.

Reciprocal
~~~~~~~~~~

``1/S`` starts from a seed table and takes two Newton steps on the lanes. Write
S = (-1)^s * 2^(E-127) * (1 + f) with biased exponent E, and let i be the top
seven bits of the fraction f. The table entry is
``t(i) = round(32768 / (128 + i + 0.5))``, an integer from 128 to 255
(rounding half away from zero). The seed is
``y0 = (-1)^s * 2^(253-E-127) * t(i) / 128``, that is sign s, biased exponent
253 - E and fraction ``(t(i) - 128) << 16``. The seed is +0 when E is 0 (S is
zero or flushed) or when 253 - E is 0 or less, and then the Newton steps leave
it at 0. Each Newton step is two dependent operations:
``e = fma(S, y, 1.0, na=1)`` then ``y = fma(y, e, y)``.

Ingest
------

For each signal with a stored word, ingest computes three values from the
integers ``ie, qe, ip, qp, il, ql`` and ``scale``.

Code discriminator. ``E = ie^2 + qe^2`` and ``L = il^2 + ql^2``. When
``E + L`` is 0 the discriminator is 0. Otherwise
``q = floor(|E - L| * 2^15 / (E + L))`` by restoring division, and the
discriminator is ``D = sign(E - L) * q * 2^-15``, converted exactly to FP32.

Carrier discriminator. Let ``(x, y) = (ip, qp)``, negated to ``(-ip, -qp)``
when ip < 0, or when ip = 0 and qp < 0. Then x >= 0, and the two-quadrant
arctangent is computed by CORDIC in 18-bit two's-complement arithmetic:
``x0 = x << 6``, ``y0 = y << 6``, ``z0 = 0``, and for i = 0 to 13,
if ``y >= 0``: ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``,
``z' = z + A(i)``, else ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``,
``z' = z - A(i)``, where ``>>>`` is an arithmetic shift (rounding toward
minus infinity) and ``A(i) = round(65536 * atan(2^-i) / (2 * pi))``. The phase
is ``z14`` in units of 2^-16 cycle, converted exactly to FP32 as
``z14 * 2^-16`` cycles. Both inputs zero give a phase of 0.

Prompt power. ``P = (ip^2 + qp^2) * 2^(2 * scale)``, exact in FP32.

A signal's two measurements are present when its channel is tracked, its word
arrived in the epoch, its echo check passed or was not made, and
``P >= PTH`` (compared as FP32 values). Otherwise both are absent.

Filter
------

Each channel has the state ``x = (r, v, a, I, b2, b5)``: range, range-rate and
acceleration errors of the replica in force, ionospheric divergence on L1, and
the L2 and L5 inter-band biases, in metres and seconds. ``P`` is its
covariance, 21 words. ``dp`` is the applied rate correction of the last set
sent for the channel.

Prediction.

* ``r = r + T * v + T2 * a``
* ``v = v + T * a - dp``
* ``a``, ``I``, ``b2`` and ``b5`` are kept.
* ``P = F P F' + Q`` with ``F`` the constant-acceleration transition over T on
  (r, v, a) and the identity on (I, b2, b5). Q adds QRR, QRV, QRA, QVV, QVA and
  QAA to the (r, v, a) block, QI to the I variance and QB to each bias
  variance.

The term ``- dp`` is the replica's own change: the set sent in the previous
epoch comes into force for the integration that the next dump reports, so the
rate error that the filter carries drops by the applied correction.

Updates. Six scalar updates follow, in the order code L1, carrier L1, code L2,
carrier L2, code L5, carrier L5. Band k has the ionospheric factor
``g(k)`` = 1, G2, G5, the bias state none, b2, b5, the measurement
``z = GP(k) * D`` (code) or ``z = GC(k) * phase`` (carrier), and the variance
RP(k) or RC(k). The observation row h has 1 on r, ``+g(k)`` (code) or ``-g(k)``
(carrier) on I, and 1 on the band's bias. Each update computes

* ``u = P h'`` (six values),
* ``S = (1 + 2^-18) * (h u) + R``, so that the updated variance stays above
  the rounding error of the subtraction below,
* ``y = 1/S`` by seed and two Newton steps,
* ``n = z - h x``, ``K = y u``,
* ``x = x + K n`` and ``P = P - K u'`` on the upper triangle.

An absent measurement still runs its update, and its writes of x and P are
suppressed.

Command. After the updates

* ``rp = r + T * v + T2 * a`` and ``vp = v + T * a`` extrapolate over the
  one-epoch command lag,
* ``d = vp + CR * rp`` is the rate correction of the set,
* for each band k, ``SC(k) * d`` and ``SP(k) * d`` are rounded to signed
  32-bit integers (nearest, ties to even, saturating) and added, modulo 2^32,
  to the carrier and code NCO words in force, which gives the command word,
* ``dp = (fma(SC0, d, M) - M) * ISC0`` with ``M = 1.5 * 2^23`` is the applied
  correction, the L1 carrier step as actually rounded, kept for the next
  prediction.

The exact order of the operations, and so every rounding, is the operation
list of the schedule generator, which the reference model evaluates.

Memory maps
-----------

Covariance element e (0 to 20, upper triangle by rows, as in the handover) of
channel c lies in covariance RAM ``e mod 3`` at address ``c * 7 + e div 3``.
Addresses 252 to 255 are unused.

State RAM, 64-bit words:

.. list-table::
   :header-rows: 1

   * - address
     - ``[63:32]``
     - ``[31:0]``
   * - c * 6 + 0
     - v
     - r
   * - c * 6 + 1
     - I
     - a
   * - c * 6 + 2
     - b5
     - b2
   * - c * 6 + 3 + band
     - code NCO word
     - carrier NCO word
   * - 216 + c
     - 0
     - dp

Addresses 252 to 255 are unused. A handover writes dp = 0.

Dump RAMs: the low and high halves of the dump word of signal s in bank b lie
at address ``b * 128 + s`` of the low and high dump RAM.
