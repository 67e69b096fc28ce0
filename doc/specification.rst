Iapetus-DFE specification
=========================

Number formats and arithmetic
-----------------------------

Every number is two's complement unless it is called unsigned. A complex value
is a pair (I, Q) of equal width. ``sat_N(v)`` clamps ``v`` to the range of an
N-bit signed number. ``v >>> s`` is an arithmetic right shift, and
``round_s(v) = (v + 2^(s-1)) >>> s`` rounds half up.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale (value of 1.0)
     - Source
   * - sample ``y``
     - 2 x 12
     - 256
     - sample port
   * - residual ``r``
     - 2 x 16
     - 1,024
     - ``r = 4 * y`` at the copy
   * - tap gain ``h``
     - 2 x 16
     - 4,096
     - tap port
   * - phase table entry
     - 2 x 16
     - 16,384
     - APB, cosine in [15:0], sine in [31:16]
   * - coefficient ``c``
     - 2 x 16
     - 4,096
     - coefficient generator
   * - path energy ``E``
     - 35, unsigned
     - 2^24
     - coefficient generator
   * - reciprocal ``inv``
     - 16, unsigned
     - see below
     - coefficient generator
   * - accumulator ``acc``
     - 2 x 36
     - 2^22
     - combining MAC
   * - soft value ``z``
     - 2 x 12
     - 32
     - scaler, soft output
   * - symbol ``x``
     - 2 x 8
     - 32
     - slicer, symbol banks
   * - symbol change ``dx``
     - 2 x 9
     - 32
     - ``x_new - x_old``

Phase and coefficient
~~~~~~~~~~~~~~~~~~~~~

For tap ``i`` (delay ``d``, Doppler ``k_i``, gain ``h``) and symbol row ``l``, the
phase index is ``p = (k_i * l) mod 2048``, the low 11 bits of the signed
product. The quadrant is ``p[10:9]`` and the table entry ``n = p[8:0]`` gives
``C = cos``, ``S = sin``:

.. list-table::
   :header-rows: 1

   * - Quadrant
     - cosine
     - sine
   * - 0
     - ``C``
     - ``S``
   * - 1
     - ``-S``
     - ``C``
   * - 2
     - ``-C``
     - ``-S``
   * - 3
     - ``S``
     - ``-C``

The coefficient is ``c = h * (cos + j sin)``:

- ``c.I = sat_16(round_14(h.I * cos - h.Q * sin))``
- ``c.Q = sat_16(round_14(h.I * sin + h.Q * cos))``

The table written by software holds ``C[n] = round(16384 * cos(2*pi*n/2048))``
and ``S[n] = round(16384 * sin(2*pi*n/2048))`` for ``n`` from 0 to 511. The
detector uses whatever the table holds.

Path energy and reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap is inside the frame for row ``l`` when ``l + d <= 63``. The path energy of
row ``l`` is ``E = sum(h.I^2 + h.Q^2)`` over the taps inside the frame, exact
and unsigned. A row with ``E = 0`` has no tap inside the frame (see Refresh).

For ``E > 0``, let ``e`` be the index of its leading one (0 to 34). The mantissa
is ``m = E >> (e - 15)`` when ``e >= 15`` and ``m = E << (15 - e)`` otherwise,
so that ``2^15 <= m < 2^16``. The reciprocal is
``inv = floor((2^31 - 1) / m)``, between 32,768 and 65,535, and
``1/E`` is taken as ``inv * 2^-(e + 16)``.

Combining
~~~~~~~~~

For symbol column ``k`` of row ``l``, the combining MAC sums over the taps
inside the frame, reading residual entry (``l + d``, ``(k + k_i) mod 32``):

- ``acc.I = sum(c.I * r.I + c.Q * r.Q)``
- ``acc.Q = sum(c.I * r.Q - c.Q * r.I)``

The sums are exact; 36 bits hold 12 taps.

Scaling and refresh
~~~~~~~~~~~~~~~~~~~

With ``s = e + 9``, each component is scaled as
``delta = sat_12(round_s(acc * inv))``, and the soft value is
``z = sat_12(x_old + delta)``. ``x_old`` is the symbol that the banks hold for
(``l``, ``k``), read as zero in the first sweep of a frame.

The new symbol ``x_new`` is taken from each component of ``z`` separately:

.. list-table::
   :header-rows: 1

   * - Refresh
     - 4-QAM
     - 16-QAM
   * - hard decision
     - ``+32`` if ``z >= 0``, else ``-32``
     - ``-96`` if ``z < -64``; ``-32`` if ``-64 <= z < 0``; ``+32`` if ``0 <= z < 64``; ``+96`` if ``z >= 64``
   * - soft estimate
     - ``z`` clamped to -32 to +32
     - ``z`` clamped to -96 to +96

A row with ``E = 0`` is not refreshed and not cancelled. In the first sweep its
symbols are written as zero, and its soft value is ``z = x_old``, which is
therefore zero in every sweep.

Cancellation
~~~~~~~~~~~~

With ``dx = x_new - x_old``, each tap inside the frame updates residual entry
(``l + d``, ``(k + k_i) mod 32``) for every column ``k`` of the row:

- ``t.I = c.I * dx.I - c.Q * dx.Q``
- ``t.Q = c.I * dx.Q + c.Q * dx.I``
- ``r = sat_16(r - round_7(t))``

Order of operations
~~~~~~~~~~~~~~~~~~~

The result equals that of strict order: within a frame the sweeps, within a
sweep the rows in increasing order, and within a row the combine of every column
first, then the cancellation tap by tap. Taps are taken in descending delay;
taps of equal delay keep their order in the list. Saturation in the residual
update makes this order part of the result.
