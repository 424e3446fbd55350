Santolina-SVR specification
===========================

Santolina-SVR recovers polarization and carrier phase for one wavelength of a
self-coherent receiver. The transmitter sends a continuous carrier on one
polarization and 16-QAM with differentially coded quadrants on the other. Every
core cycle the block takes ``LANES`` symbols from the equalizer as Stokes
vectors, undoes the polarization rotation of the fiber, removes the residual
phase about the carrier axis, holds one frame so that quadrant slips can be
repaired from the next pilot, and hands a 16-bit soft field and two decoded
bits per symbol to the FEC decoder.

The block is one flat level, ``santolina_svr``, on ASAP7 cut to seven metal
layers, with a core clock ``clk`` of 1.45 GHz (689.655 ps), or 1.6 GHz (625 ps)
for the speed grade of release 1.5, and a register-port clock ``reg_clk`` of
100 MHz. The ports and registers are specified in
*Santolina-SVR interface*. The algorithms follow *Real-time Implementation of
Digital Coherent Detection* (R. Noé et al., University of Paderborn): the
feedforward carrier recovery with a window of neighbouring symbols, processing
in parallel lanes with block-wise unwrapping, and the detection and correction
of quadrant jumps.

This document is the contract between the RTL, the reference model
(``model/santolina_svr_model.sv``) and the testbench. Every operation below is
exact. Where an integer formula is given, the RTL and the model must produce
the same bits.

Sizing
------

``LANES`` is the sizing parameter. It is even and lies between 6 and 14. The
value in use is 6, chosen at the first synthesis (see `Size and RTL freeze`_). Throughput is
``LANES`` symbols per cycle, which is 8.7 GBd at 6 lanes and would be 17.4 GBd
at the planned 12. The frame buffer uses ``LANES/2`` SRAMs per bank, so 6 SRAMs
at 6 lanes.

The window half-width in cycles is ``M = ceil(36 / LANES)``:

========  ===  ======================  ===============
LANES     M    window (symbols)        latency L
========  ===  ======================  ===============
6         6    73                      298
8         5    81                      297
10        4    81                      296
12        3    73                      295
14        3    85                      295
========  ===  ======================  ===============

The window is at least 73 symbols at every lane count. The model runs showed
that 49 symbols, the least that the plan allowed, meet the slip bar (at most
1 frame in 100 corrected for a slip at the threshold SNR) with little margin
(0.68 to 1.00 frames in 100), and that 73 symbols cut the rate more than
tenfold.

Notation
--------

* ``rnd(x, k)`` is ``floor((x + 2^(k-1)) / 2^k)`` for ``k >= 1``: rounding half
  up, done in hardware by adding the half LSB and shifting right arithmetically.
* ``satN(x)`` clamps ``x`` to the two's complement range of ``N`` bits.
* ``x >>> k`` is an arithmetic shift right (floor division by ``2^k``).
* ``wrapN(x)`` is ``x`` reduced modulo ``2^N`` into ``[-2^(N-1), 2^(N-1))``.
* Cycle ``n`` is counted in core cycles from the first cycle in which the
  internal core reset is low (cycle 0). All registers of the core have a
  synchronous reset from the internal reset, so a register updated at the edge
  that ends cycle ``n`` holds its new value in cycle ``n+1``.
* ``x_I(n)`` is the content of the input register in cycle ``n``: the port
  values sampled at the edge that begins cycle ``n``. ``v_I(n)`` is its valid
  bit. The input valid register is cleared at every edge at which the internal
  reset is high, so ``v_I(0) = 0`` and a symbol presented while the block is in
  reset is dropped.
* Lane ``k`` of cycle ``n`` is symbol number ``n*LANES + k`` in transmission
  order.

Input format
------------

Each lane carries four 7-bit Stokes components, S0 in the low bits:

=========  =====================  ==========================================
Component  Bits of lane k         Format
=========  =====================  ==========================================
S0         ``28k+6 : 28k``        unsigned, 0 to 127
S1         ``28k+13 : 28k+7``     two's complement, -64 to 63
S2         ``28k+20 : 28k+14``    two's complement
S3         ``28k+27 : 28k+21``    two's complement
=========  =====================  ==========================================

The equalizer scales the Stokes vector so that the carrier power is 16 LSB of
S0. With carrier field ``C`` and signal field ``E`` (both as seen after the
fiber), ``S0 = |C|^2 + |E|^2``, ``S1 = |C|^2 - |E|^2`` and
``S2 + jS3 = 2 C* E`` before the fiber rotation. The 16-QAM points are
``(±1, ±3) x (±1, ±3)`` scaled to a mean power of 16 LSB, so the three rings
have powers of 3.2, 16 and 28.8 LSB.

Derotator
---------

Each lane holds a copy of the 3x3 coefficient matrix ``m[i][j]`` (12-bit two's
complement, 1.0 = 1024, i and j from 1 to 3). The symbol in the input register
in cycle ``n`` is rotated with the coefficients held in that lane's coefficient
register in cycle ``n``:

``Si' = sat10(rnd(m[i][1]*S1 + m[i][2]*S2 + m[i][3]*S3, 8))``  for i = 1, 2, 3.

The results are 10-bit two's complement with an LSB of a quarter of the input
LSB. S0 is passed through unchanged. The derotator takes three cycles, so
``S'(n)`` is available in cycle ``n+3``.

Ring decision
-------------

The ring is decided on S0, which the fiber rotation leaves unchanged, with the
thresholds ``RING_LOW`` and ``RING_HIGH`` of the RING register (reset values 25
and 38):

* inner ring if ``S0 <= RING_LOW``, with ring power ``P = 3``;
* outer ring if ``S0 > RING_HIGH``, with ``P = 29``;
* middle ring otherwise, with ``P = 16``.

The rules are tried in this order, so with RING_LOW above RING_HIGH a symbol
with S0 <= RING_LOW is inner.

The predicted S1 of a symbol is ``S1p = S0 - 2P`` in input LSB.

Rotation tracker
----------------

The tracker keeps a unit quaternion ``q = (w, x, y, z)`` in an accumulator
``qa`` of four 24-bit two's complement values (1.0 = 2^22). Its working copy is
``q16 = qa >>> 8`` (16 bits, 1.0 = 2^14), and a short copy
``q12 = qa >>> 12`` (12 bits, 1.0 = 2^10) feeds the products of the increment,
the renormalization and the matrix. The accumulator resets to
``(2^22, 0, 0, 0)``. Zero is a fixed point from which the loop never leaves, so
the reset value must be the identity.

Lane error and correlation. For lane ``k`` of input cycle ``n``:

* ``e = sat11(S1' - 4*S1p)``;
* ``c2 = e*S2'`` and ``c3 = e*S3'``, or zero when ``v_I(n) = 0``.

Lane sums and gain:

* ``C2(n) = sum over lanes of c2`` and ``C3(n) = sum over lanes of c3``;
* ``a(n) = sat16(rnd(-C3(n), G))`` and ``b(n) = sat16(rnd(C2(n), G))``, where
  ``G`` is ``GAIN_SHIFT`` of the CONTROL register (2 to 10, reset 6). When
  ``TRACK_EN`` is 0, ``a`` and ``b`` are zero.

``a`` and ``b`` are half-angle increments about the S2 and S3 axes in units of
2^-22. The increment of cycle ``t`` is formed from the sums of input cycle
``t-13`` and the short copy of cycle ``t-2``, with ``(w, x, y, z) = q12(t-2)``
and ``(a, b) = (a(t-13), b(t-13))``:

* ``dw = rnd(-(a*y + b*z), 10)``
* ``dx = rnd(a*z - b*y, 10)``
* ``dy = rnd(a*w + b*x, 10)``
* ``dz = rnd(b*w - a*x, 10)``

Renormalization of cycle ``t`` uses the copies of cycle ``t-3``. The norm is
taken from ``q16``, because its error must be resolved well below 2^-10:

* ``n2 = w^2 + x^2 + y^2 + z^2`` with ``(w, x, y, z) = q16(t-3)``
* ``err = sat18(rnd(2^28 - n2, 6))``
* ``r_i = rnd(p_i * err, 14)`` for each component ``p_i`` of ``q12(t-3)``.

This applies ``q <- q + k q (1 - |q|^2) / 2`` with ``k = 1/8``.

Accumulator update, for every cycle ``t >= 0``:

``qa_i(t+1) = sat24(qa_i(t) + d_i(t) + r_i(t))``

except in a flip cycle (below). Before cycle 0, ``q16`` is the identity and
``a``, ``b`` are zero.

Rotation matrix, formed in three cycles from ``(w, x, y, z) = q12(t-3)`` into a
register at the tracker, each entry ``sat12(rnd(expr, 10))``:

====  ===========================  ====  ===========================
m11   ``w^2 + x^2 - y^2 - z^2``    m12   ``2*(x*y - w*z)``
m13   ``2*(x*z + w*y)``            m21   ``2*(x*y + w*z)``
m22   ``w^2 - x^2 + y^2 - z^2``    m23   ``2*(y*z - w*x)``
m31   ``2*(x*z - w*y)``            m32   ``2*(y*z + w*x)``
m33   ``w^2 - x^2 - y^2 + z^2``
====  ===========================  ====  ===========================

The matrix passes two broadcast registers (mid-height, then the lane group) and
the lane's coefficient register, so the coefficients in use in cycle ``t`` are
``matrix(q12(t-6))``. All registers of the rotation loop are reset: the lane
sums and increments to zero, the matrix and coefficient registers to the
identity (diagonal 1024).

Loop depth. A symbol in the input register in cycle ``n`` changes ``qa`` in
cycle ``n+14`` and the coefficients in use in cycle ``n+20``:

================================================  ======
Step                                              Cycles
================================================  ======
derotator                                         3
ring decision and error                           2
correlation with S2' and S3'                      2
lane sum, registered on the way to the tracker    3
gain                                              1
increment                                         2
accumulator                                       1
rotation matrix                                   3
broadcast, mid-height then lane group             2
coefficient register in the lane                  1
total                                             20
================================================  ======

The limit is 24 cycles, so four are spare. A register added to this loop for
timing must come out of the spare cycles, and the schedule above must then be
changed here first.

Stability. The loop corrects a fraction ``g`` of the angle error per cycle with
a delay of ``d = 20`` cycles. The error then follows
``e(n+1) = e(n) - g e(n-d)``, which is stable for
``g < 2 sin(pi / (2 (2d + 1)))``, that is 0.0766 at ``d = 20`` and 0.0641 at
the limit of 24. At the nominal scale the lane sums are about
``LANES x 8192 x angle`` per cycle, so ``g`` is about ``2^-(5.4 + G)`` at 6
lanes and ``2^-(4.2 + G)`` at 14. At ``G = 2``, the largest gain allowed, that
is 0.0059 and 0.0137, which leaves a factor of 5.6 or more for signal power
above nominal at every lane count. At ``G = 10`` the rounding of ``a`` and
``b`` leaves a dead zone of about 0.3 degrees, so larger shifts are refused.

The renormalization error follows the same equation with ``g = k = 1/8`` and
``d = 3``. The bound at ``d = 3`` is 0.445 and at ``d = 5`` is 0.285, so the
step of 1/8 is stable with margin for any delay up to 5. The usual full step
(``k = 1``) diverges at ``d = 3``, whose largest root is 1.18.

False-lock correction. A half turn of the fiber about S2 gives
``(-S1, S2, -S3)``. The error is then uncorrelated with S2' and S3', and small
tilts are restored, so the tracker can stay there and hand out the conjugate
field. The tracker counts cycles in blocks of 256 from cycle 0
(``block(n) = n mod 256``). For every input cycle ``n`` with ``v_I(n) = 1`` and
``block(n) >= 32`` it adds ``sum over lanes of sign(S1p) * S1'`` to a 22-bit
sum ``F``, where ``sign`` is +1, 0 or -1. The first 32 cycles of a block are
left out so that a flip made at the end of the previous block is in use before
counting starts. For the input cycle ``n_end`` with ``block(n_end) = 255``, if
``F < 0``, ``FLIP_EN = 1`` and ``TRACK_EN = 1``, then in cycle
``t = n_end + 8`` the update is replaced by

``qa(t+1) = (-y, z, w, -x)`` where ``(w, x, y, z) = qa(t)``,

which turns the rotation by half a turn about the S2 axis after the present
one. The increment and renormalization of that cycle are dropped. ``F`` is
cleared at the end of every block, and a flip is counted in FLIPS.

Phase estimator
---------------

The recovered field of a symbol is ``z = S2' + jS3'``. Its phase carries the
rotation about the carrier axis, which the tracker cannot see, plus the
quadrant ambiguity of 16-QAM.

Ring-selected fourth power. Only symbols on the inner or outer ring contribute
(QPSK partitioning), because the middle ring's points lie off the diagonals.
The inner ring is scaled by 3 so that both rings give the same magnitude:

* ``zs = 3z`` on the inner ring, ``zs = z`` on the outer ring, with
  ``A = Re zs`` and ``B = Im zs``;
* ``wr = sat12(rnd(A^2 - B^2, 8))`` and ``wi = sat12(rnd(2*A*B, 8))``;
* ``vr = sat11(rnd(wr^2 - wi^2, 5))`` and ``vi = sat11(rnd(2*wr*wi, 5))``.

``v = (vr, vi)`` is zero on the middle ring and when ``v_I(n) = 0``. At the
nominal scale an outer or inner point gives ``|v|`` of about 420, which leaves
a factor of 2.4 before ``v`` saturates.

Window. The window of lane ``k`` in cycle ``n`` covers ``2*M*LANES + 1``
symbols in transmission order, from lane ``k`` of cycle ``n-M`` to lane ``k``
of cycle ``n+M``:

``W(n,k) = sum of T(n+i) for i = -(M-1) .. M-1  +  Suf(n-M, k)  +  Pre(n+M, k)``

where ``T(n)`` is the sum of ``v`` over all lanes of cycle ``n``,
``Suf(n, k)`` the sum over lanes ``k`` to ``LANES-1`` and ``Pre(n, k)`` the
sum over lanes 0 to ``k``. ``W`` has two 18-bit components. The window is
*active* in cycle ``n`` when any of ``v_I(n-M) .. v_I(n+M)`` is 1. Cycles
before cycle 0 count as invalid.

Angle. ``theta4(n,k)`` is the angle of ``W(n,k)`` in units of 1/512 turn, found
by ten CORDIC steps on 16-bit values with a 16-bit angle accumulator in units
of 2^-16 turn (wrapping):

1. ``xr = Wr >>> 4`` and ``yr = Wi >>> 4``. If ``xr < 0``: ``x = -xr``,
   ``y = -yr``, ``acc = 0``. Otherwise ``x = xr``, ``y = yr``,
   ``acc = 32768``.
2. For ``i = 0 .. 9``: if ``y >= 0`` then ``x, y = x + (y >>> i), y - (x >>> i)``
   and ``acc += alpha[i]``, else ``x, y = x - (y >>> i), y + (x >>> i)`` and
   ``acc -= alpha[i]`` (both new values from the old ones).
3. ``theta4 = ((acc + 64) >>> 7) mod 512``.

``alpha = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20``, which is
``round(65536 * atan(2^-i) / (2 pi))``. The steps find the angle of ``-W``,
because the fourth powers of the diagonal points of both rings point along the
negative real axis: a field at phase ``phi`` gives ``W`` at ``4 phi + pi``.
Starting ``acc`` from the other half turn removes the ``pi`` at no cost. Ten
steps resolve the angle to about
0.1 degree, against the 0.7 degree step of ``theta4``. At the nominal scale
``|W| / 16`` is about 640, so the shift loses nothing that the angle needs.

Block unwrapping. The unwrapped estimate ``U`` is an 11-bit value: ``U`` mod
2048 is the phase estimate ``phi`` in units of 1/2048 turn, and ``U`` mod 512
equals ``theta4``. A reference ``Uref`` (reset 0) holds the unwrapped estimate
of the last lane of the previous cycle. In cycle ``n``:

* if the window is active:
  ``delta(n,k) = wrap9(theta4(n,k) - (Uref mod 512))`` and
  ``U(n,k) = (Uref + delta(n,k)) mod 2048``;
* otherwise ``U(n,k) = Uref`` for every lane;
* then ``Uref <- U(n, LANES-1)``.

Every lane is unwrapped against the same reference, so the only serial
recurrence is ``Uref`` from one cycle to the next. Because neighbouring lanes
share nearly all of their window, their estimates differ by far less than the
eighth of a turn that the unwrapping tolerates.

Field rotation. The field ``z(n,k)`` is rotated by ``-phi = -U(n,k)`` with ten
CORDIC steps on 13-bit values:

1. ``x = 2*Re z``, ``y = 2*Im z``. With ``quad = U[10:9]`` the field is turned
   by ``-quad`` quarter turns: ``quad = 1`` gives ``(y, -x)``, ``2`` gives
   ``(-x, -y)``, ``3`` gives ``(-y, x)``.
2. ``rho = -32 * U[8:0]`` (units of 2^-16 turn).
3. For ``i = 0 .. 9``: if ``rho < 0`` then ``x, y = x + (y >>> i), y - (x >>> i)``
   and ``rho += alpha[i]``, else ``x, y = x - (y >>> i), y + (x >>> i)`` and
   ``rho -= alpha[i]``.
4. The soft field is ``I = sat8(rnd(x, 2))`` and ``Q = sat8(rnd(y, 2))``.

The CORDIC gain of 1.647 is kept, so at the nominal scale the inner components
are about 33 and the outer about 100.

Quadrant. The quadrant of a soft field is 0 when ``I >= 0`` and ``Q >= 0``, 1
when ``I < 0`` and ``Q >= 0``, 2 when both are negative, and 3 when ``I >= 0``
and ``Q < 0``.

Frames and pilots
-----------------

A pilot cycle is marked by ``stk_sof``. Only lane 0 of a pilot cycle is a
pilot symbol, which the transmitter sends as the outer point ``+3 +3j``
(quadrant 0) in place of data. ``stk_sof`` counts only in a cycle with
``stk_valid`` high; in any other cycle it is ignored. Let ``s(n)`` be
``stk_sof`` of input cycle ``n`` under that rule.

Frame position. The block keeps a frame position counter, apart from the
buffer addresses, which it never changes (see `Frame buffer`_). After a core
reset the block is unaligned.

* Unaligned: the first cycle with ``s(n) = 1`` aligns the block. It is a slot
  with a pilot.
* Aligned: the position advances by one each cycle, modulo 256. A cycle at
  position 0 is a slot. A slot with ``s(n) = 1`` has a pilot; a slot without
  one counts in MISSING_PILOTS.
* ``s(n) = 1`` away from a slot counts in OFFSLOT_PILOTS. If the previous
  off-slot pilot was exactly 256 cycles earlier, with no slot of a pilot in
  between, the block realigns instead: the cycle becomes a slot with a pilot,
  the position restarts from 0, and the event counts in REALIGNS (not in
  OFFSLOT_PILOTS). This follows an equalizer that restarts with a new frame
  phase.

A frame is the run of cycles from one slot up to the cycle before the next
slot. It is 256 cycles long, or shorter where a realignment cuts it. Cycles
before the first slot after reset belong to no frame. Every slot counts in
FRAMES.

Pilot quadrant. ``Qp`` of a slot with a pilot is the quadrant of lane 0's soft
field in that cycle, before slip correction. A residual rotation of ``s``
quarter turns shows as ``Qp = -s mod 4``.

Slip records. For a frame that opens at slot ``a`` the reference is
``U0 = U(a, 0)``, and for each cycle ``n`` of the frame the deviation is
``dev(n) = wrap11(U(n, LANES-1) - U0)``, with ``dev(a-1)`` taken as 0. The
frame records:

* ``up``: the last cycle in which ``dev`` rises from at most 128 to above 128;
* ``down``: the last cycle in which ``dev`` falls from at least -128 to below
  -128.

The level of 128 is a sixteenth of a turn. An estimate that jumps by a quarter
turn and stays there crosses it once, at the jump, so the record marks the slip
and not the end of the frame. An estimate that dithers around the level leaves
its last crossing, which is where the final jump happened. A phase step of 50
to 60 degrees, which the estimator follows the short way, moves the estimate by
only 30 to 40 degrees. The plan's eighth of a turn missed those, and the model
runs found them with the lower level.

Offsets. Each frame has an opening offset ``A``. It is ``Qp`` of its slot if
that slot has a pilot, else the offset that the previous frame handed on. When
the next slot has a pilot with quadrant ``B``, ``net = (B - A) mod 4``:

* ``net = 0``: every symbol of the frame takes ``A``;
* ``net = 3``: the estimate slipped by a quarter turn upward. If the frame has
  an ``up`` record at cycle ``p``, the cycles before ``p`` take ``A`` and the
  cycles from ``p`` on take ``B``. Without a record every cycle takes ``A``.
  The frame counts in SLIPS with or without a record;
* ``net = 1``: the same with the ``down`` record;
* ``net = 2``: every symbol takes ``A``, and the frame counts in
  LARGE_CHANGES.

The frame hands on ``B``. When the next slot has no pilot, every symbol takes
``A`` and the frame hands on ``A``. A jump in a pilot cycle belongs to the
frame that starts there, because that pilot already measures it. Symbols that
belong to no frame take offset 0.

Correction. A symbol with offset ``c`` is turned by ``-c`` quarter turns:
``c = 1`` gives ``(Q, -I)``, ``2`` gives ``(-I, -Q)``, ``3`` gives ``(-Q, I)``.
A negation saturates, so -128 becomes 127.

Differential decoding. The transmitter codes the two quadrant bits of each
symbol as a step from the quadrant of the previous symbol. With ``Qc`` the
quadrant of the corrected soft field, ``d = (Qc - Qc_prev) mod 4`` is sent as
``fec_bits`` in Gray code: 0 as ``00``, 1 as ``01``, 2 as ``11`` and 3 as
``10`` (bit ``2k+1`` first). ``Qc_prev`` is the quadrant of the symbol before
in transmission order: lane ``k-1`` of the same cycle, and for lane 0 the last
lane of the latest earlier output cycle with ``fec_valid`` high (0 after a core
reset). The bits of a pilot symbol and of the symbol after it carry no data.

Counters. The events above and the flips of the tracker are counted in seven
counters that stop at all ones. FRAMES is 32 bits wide and stops at
0xFFFFFFFF. SLIPS, LARGE_CHANGES, OFFSLOT_PILOTS, MISSING_PILOTS, REALIGNS and
FLIPS are 16 bits wide and stop at 0xFFFF. A core reset or a write of
CLEAR_COUNTS clears all seven, all 32 bits of FRAMES included.

Frame buffer
------------

The buffer holds two banks of ``LANES/2`` single-port SRAMs
(``fakeram7_256x32``). One address holds one cycle, and the word of SRAM ``j``
holds the soft fields of lanes ``2j`` (bits 15 to 0) and ``2j+1`` (bits 31 to
16). An 8-bit address counter and a bank bit run freely from core reset and are
never realigned. Each cycle the block writes one bank at the address and reads
the other bank at the same address, so every symbol spends exactly 256 cycles
in the buffer whatever the input does. A valid flag and a slot flag for each
address of each bank are kept in flops beside the SRAMs, because the word has
no spare bit. The flags reset to zero, and ``fec_valid`` and ``fec_sof`` are
read from them.

Outputs and latency
-------------------

The output of the symbols in input cycle ``n`` is in the output registers in
cycle ``n + L``, with ``L = 292 + M`` (298 at 6 lanes). That is, symbols
sampled at one rising edge of ``clk`` appear on the ``fec_`` ports right after
the L-th rising edge that follows. The limit is 300 cycles at every lane count.

* ``fec_valid`` is ``v_I(n)``.
* ``fec_sof`` is 1 when cycle ``n`` is a slot and ``v_I(n) = 1``.
* ``fec_soft`` lane ``k`` (bits ``16k+15`` to ``16k``) is ``{I, Q}`` after
  correction, I in the upper byte.
* ``fec_bits`` lane ``k`` (bits ``2k+1`` to ``2k``) is the decoded pair.
* While ``fec_valid`` is low every other output is zero.

Latency budget (cycle in which the result is registered, counted
from the input register):

=====================================================  =====
Step                                                   Cycle
=====================================================  =====
derotator output                                       3
fourth power (scale, square, square)                   8
window complete (waits ``M`` cycles for later data)    ``M + 12``
angle (CORDIC, two steps per cycle)                    ``M + 19``
unwrapped estimate                                     ``M + 21``
field rotation and soft field                          ``M + 29``
SRAM write register                                    ``M + 30``
SRAM read 256 cycles later                             ``M + 287``
correction, decoding and output register               ``M + 292``
=====================================================  =====

A frame's closing pilot is known by cycle ``M + 285`` of the frame's first
symbol at the latest, before that symbol is read.

Register settings in the core
-----------------------------

CONTROL and RING live in the ``reg_clk`` domain, and the core uses a copy that
arrives through a four-phase handshake (see *Santolina-SVR interface*). The
core's copy resets to the reset values of the registers. Once no symbol has
been valid for 300 cycles, the settings have no effect on any later output
until symbols arrive again, so a testbench that changes them only inside such a
gap sees exact results. The gap must cover the decision of the false-lock sum,
which comes up to 264 cycles after the last valid symbol of a block.

Resets
------

Both resets are asserted at the pins without regard to the clock and act
inside through a two-stage synchronizer in each domain, because the scan flops
of ASAP7 have no asynchronous reset. The internal reset of a domain is the
output of its second stage. Control and loop state is reset: valid bits, the
quaternion and the whole rotation loop, the false-lock sum, the unwrapping
reference and window activity, the frame position and slip records, the buffer
counters and flags, the decoder history, status counters and handshake levels.
Pure data registers are not reset, and nothing downstream uses them without a
valid bit. What each reset does alone is given in *Santolina-SVR interface*.

Timing plan
-----------

Setup is signed off at SS, 0.63 V, 100 C and hold at FF, each with 5% on-chip
variation on cells and nets, 21 ps of setup and 8 ps of hold uncertainty. The
SRAM has only a typical view, so it gets a 10% derate, and every figure that
rests on it is an estimate. Its inputs need 50 ps of hold at every corner.

At 689.655 ps a register-to-register stage has about 535 ps for logic after
the clock-to-output delay, setup, uncertainty and derates at SS. The pipeline
is written for that: one adder of up to 20 bits with a multiplexer, or the
partial products of one multiplier, per stage. Synthesis keeps every register,
so the stages in the RTL are the stages in the layout.

The Stokes inputs spend 310 ps outside the block and the outputs 275 ps, which
leaves one register right behind each input pin and one right in front of each
output pin, with no logic between. Since release 1.4 ``stk_valid`` also enables
the clock gates of the six lane input registers, each a gate's enable check
behind the pin. The register port gets half of its 10 ns
period in each direction. The data buses between the clock domains are held
stable by the handshakes and are bounded by a maximum delay of one core
period, with their hold checks removed (see *Santolina-SVR constraints*).

Synthesis maps to LVT and uses SLVT only on critical paths, up to 28% of the
instances.

Since release 1.5 the block has a second speed grade, ``santolina_svr_1600``,
with ``clk`` at 1.6 GHz (625 ps) in the functional mode and every other limit
as above: the same uncertainty, derates and port budgets in picoseconds, the
same scan shift and the same bounds of one core period on the crossings, now
625 ps. One layout is closed at 625 ps and signed off at both periods. At
625 ps a stage has about 470 ps for logic. The same RTL meets it because the
layout's repair aims at 625 ps, while synthesis still aims at 689.655 ps,
since its own delay estimate runs about 90 ps long (*Santolina-SVR speed plan
of release 1.5* and its run record). The SDCs take the core period from
``CORE_PERIOD_PS`` and stop when it is not set.

Clocks
------

``clk`` enters at the middle of the south edge. Its tree runs a trunk to the
centre of the core and fans out as a balanced tree. Each SRAM clock pin hangs
on its own clock gate (since release 1.4), a sink of the register tree like
the other gates, and not on a tree of its own, so that the SRAMs and their
registers share a late branch. The
port registers on both data edges must lie within 5% of the period (34 ps) of
the mean arrival, so the tree is built with a bound on skew, and skew and
insertion delay are measured by the project's own script at each corner.
Clock gates sit at lane and pipeline-group level and have ``scan_en`` as test
enable. A register that loads on an enable sits behind a gate. Registers that
load every cycle do not, because a gate would be open every cycle: the
tracker and the lane fronts' coefficient registers (the rotation loop), the
valid pipelines, the address and frame-position counters, the window's sliding
sum and the port registers. Since release 1.4 the lane input registers and the
derotator stages load only for a valid symbol, each SRAM is clocked through a
gate of its own, and the delay lines of the field and the window are rings
whose banks each have a gate. The figures of the release build are in
*Santolina-SVR power plan of release 1.4* and its run record (``make
clock-gating``). ``reg_clk`` enters at the middle of the north edge and has its
own small tree.

After the clock tree is built, each scan chain is stitched again in the
order of the tree, so that neighbours in a chain share a leaf buffer and
their shift paths need no hold buffers.

In the ``shift`` mode both clock ports carry the 100 MHz shift clock and
``scan_en`` is high. The scan chains never cross domains, so the two clocks
stay unrelated in both modes.

Floorplan
---------

The die is a rectangle of 1.6 to 1, long east-west. It is sized at the first
synthesis so that the standard cells (each flop at the area of its scan twin,
taps and fill not counted) and the SRAMs fill 56% of the core. The frozen
outline, from the netlist of commit 384e83d:

=====================  ===================================
Item                   Value
=====================  ===================================
cells and SRAMs        15,858 um2 of cells, 2,107 um2 of SRAM
die                    232.416 x 145.260 um, 33,760.7 um2
core                   228.096 x 140.940 um, 32,147.9 um2
core margin            2.16 um (eight rows)
=====================  ===================================

The regions follow the data flow from west to east and are sized from each
group's synthesized area, not by fixed fractions. The widths below are those
of release 1.2, whose netlist has 15,876 um2 of cells and whose spare groups
add 230 um2 (56.7% of the core with the SRAMs):

* West region, 181.0 um wide: the six lanes, stacked south to north in lane
  order, each in a stripe about 15 um high with its derotator at the west end
  and its phase estimator to the east. The window and unwrap logic share the
  region. The tracker sits at mid-height in the middle of the region (103.1 by
  47.0 um, under a fence), so that the lane sums and the coefficient broadcast
  each span half the height. The two lanes beside it take taller stripes.
* SRAM region, 40.0 um wide: two columns of three SRAMs abutting the south
  edge, in one mirrored pair whose pins (all on the west edge of the macro,
  on M4) face a shared channel of 19.0 um. Bank 0 is the west column
  (mirrored) and bank 1 the east one, and lane pair ``j`` is stored in row
  ``j``, level with its lanes. The channel holds the write and read
  registers, the valid and slot flags and the hold buffers. It is sized for
  five hold buffers an SRAM input (91.9 um2), the registers (161.8 um2) and
  the frame buffer logic (846.8 um2) at 50% fill. A stack of three SRAMs is
  126.3 um tall, and the band of 14.65 um left above it is just wide enough
  to carry taps, so it stays open. The mouths of the channel carry soft
  placement blockages.
* East region, 7.0 um wide: the slip corrector, the decoder and the output
  registers, filled to 30% because the output buffers and the end of the
  read path land there too.

The floorplan check holds each region to at most 60% of its free area after
global placement. Pins sit on their edges: the Stokes bus on the west, the
output bus on the east (both in lane order from the south, each lane's pins
level with its stripe, and the valid and pilot pins at mid-height), the
register port at the middle of the north edge, and the clock, core reset and
scan pins at the middle of the south edge. The pin orders of both data edges
are written by the flow (see *Santolina-SVR integration notes*).

Signals use M2 to M7. The SRAMs block M1 to M4, and M5 and M7 run north-south,
so M6 is the only layer on which buses cross the SRAM region east to west. At
six lanes 96 soft-field bits and 12 decoded bits leave the region eastward
and 96 soft-field bits enter it from the west, about 200 nets against the 400
of the plan at 12 lanes.

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a later fix can be
made in the metal and via masks alone. The base is judged by the fixes such an
ECO must be able to make at 689.655 ps:

* a flop with its clock and scan (a pipeline stage, a sticky status bit, a
  delayed enable);
* a gate on an enable, or a set or clear term on a control;
* an inverted polarity;
* a 2-to-1 mux on a status bit or a select;
* a hold fix on a short path, and a drive fix on a slow or overloaded net;
* a constant that overrides a control.

Group
~~~~~

Every spare sits in a group, and every group holds the same cells. The cells
are LVT, the base threshold of the block:

============  ========================  =====  ======================================
Type          Cell                      Count  Serves
============  ========================  =====  ======================================
flop          ``SDFHx1_ASAP7_75t_L``    2      a register, or a register and its
                                               partner (a synchronous reset, a
                                               sticky bit and its output stage)
NAND          ``NAND2x1_ASAP7_75t_L``   2      an AND gate on an enable (with an
                                               inverter), a set term
NOR           ``NOR2x1_ASAP7_75t_L``    2      an OR gate, a clear or reset term
AOI22         ``AOI22x1_ASAP7_75t_L``   1      a 2-to-1 mux, with two inverters
XOR           ``XOR2x1_ASAP7_75t_L``    1      a polarity under control, a compare bit
inverter      ``INVx2_ASAP7_75t_L``     4      an inverted polarity, a mux select,
                                               the true output of a flop
buffer        ``BUFx2_ASAP7_75t_L``     2      a hold fix, one or two in series
drive buffer  ``BUFx6f_ASAP7_75t_L``    1      a drive fix, splitting a load
tie low       ``TIELOx1_ASAP7_75t_L``   2      the tie of the flops, and of the gates
tie high      ``TIEHIx1_ASAP7_75t_L``   1      a constant one for a fix
============  ========================  =====  ======================================

The scan flop has only an inverted output (QN), so a flop used for a register
takes an inverter as well, and a sticky bit with its reset term uses both NOR
gates and one inverter of its group. Inverters are therefore the most used
type, and a group holds four. The drive buffer matches the buffers that repair
chose for this block's long nets (BUFx6f and BUFx12f), since a BUFx4 drives
20 fF in 55 ps at SS and a BUFx6f in 36 ps.

A group is 18 cells, 7.6 um of row, on two abutting rows (2.06 um2). A fix
that needs more than one group holds takes the rest from the next group, at
most twice the radius away. That leg costs about 55 ps, so fixes that span
two groups are kept to selects, status bits and constants.

* Inputs. Every input of a spare is tied low within its group: the D, SI and
  SE pins of both flops to one tie cell, and every input of the gates to the
  other (21 pins, about 22 fF at SS, and a tie cell has no capacitance limit
  in the library). A metal change cuts a pin off its tie net by removing its via and
  joins it to the logic. Spare gates, tie cells and tie nets are marked
  dont_touch, so repair never buffers or removes them.
* Outputs. Every output is left open, on no net, so a spare loads nothing and
  drives nothing until it is used.
* Clock. The CLK pins of the spare flops are on ``clk`` before the tree is
  built, so the tree builder places them on its leaves and balances them with
  the rest. A spare flop that must load with an enable takes its CLK from the
  gated leaf net of a clock gate with that enable, as the block's own
  registers do. There is no spare clock gate, so a new enable on a
  register without one is made as a mux on D with the AOI22. A fix in the ``reg_clk`` domain moves the CLK pin to a
  ``reg_clk`` leaf, where the 100 MHz register port leaves room for the skew,
  and takes its reset from ``reg_rst``. Spare flops are not dont_touch,
  because the tree builder refuses dont_touch sinks, but they are placed fixed
  and the spare check holds their cell.
* Reset. The block's registers reset synchronously, so a spare flop takes its
  reset as a NOR term on D.
* Scan. SE and SI are tied low, so an unused spare flop is on no chain. A used
  spare flop joins the nearest chain of its clock domain (a ``reg_clk`` spare
  joins chain 15), one of the shorter chains where two are near, next to a
  flop on the same clock leaf net (else a BUFx2 of its group goes on its SI
  link for shift hold). Its SE goes to the nearest ``scan_en`` net, its SI to
  the QN of the flop before it, and the flop after it takes its SI from the
  spare's QN. Each added flop inverts the rest of its chain once more, so the
  chain file and the test program are generated again.
* Fill. The free sites hold plain filler. ASAP7 has no metal-programmable
  fill, so the groups are the only logic a metal-only ECO can use.

An ECO lists the spares it uses, one instance a line, and ``make
check-spares`` is given that list (``SPARES_USED``). It then holds the other
spares to the plan and counts the radius with the unused cells of each type.
A type that the ECO used is held to twice the radius, the reach of the next
group, and the positions beyond one radius are counted.

Radius
~~~~~~

A fix cuts a net at a sink, takes it to a spare and back, so it adds two legs
of wire of length ``d``. These legs are allowed 5% of the period (34.5 ps). The
spare and the original driver are each about a ``x1`` drive, 5.1 kohm from the
slope of ``NAND2x1_ASAP7_75t_L`` at SS (5.76 to 11.52 fF at 20 ps of input
slew), and an ECO's short wires run on M2 and M3, whose mean in the platform's
table is 41.3 ohm/um and 0.169 fF/um. With each leg driven by one of the two
cells, the legs add

    ``2 x 5.1 x 0.169 x d + 0.0413 x 0.169 x d^2 = 1.724 d + 0.0070 d^2`` ps

which reaches 34.5 ps at ``d = 18.6`` um of routed wire. The radius is 15 um,
Manhattan distance from any row position to the centre of a group. The
farthest cell of a placed group lies 2.0 um beyond its centre (its longer row
is 4.0 um), so a leg reaches 17.0 um to it, and the rest, 9%, is left for the
router's detours round the base's wiring. Every row position of the core, outside the SRAMs and their
halos, lies within the radius of a group.

At the 1.6 GHz grade the legs are allowed 5% of 625 ps, 31.25 ps, which the
same wires reach at ``d = 16.96`` um. A radius of 15 um and the 2.0 um to the
farthest cell of a group give legs of 17.0 um, 31.3 ps, so 15 um no longer
holds at 625 ps: it is 0.1 ps over even without the 9% for the router's
detours that it kept at 689.655 ps, and with them a leg costs 34.4 ps, 5.5% of
625 ps. The radius that keeps the detours would be 13.6 um, about 26 more
groups. Releases 1.5 and 1.6 keep the spare plan and the 15 um of release 1.2 (112
groups on 1.5, 115 on the floorplan of 1.6's netlist), so that the plan, check and
floorplan stay those of 1.4, and its rule for a fix
at 1.6 GHz is legs of 34.4 ps, 5.5% of the period. A logic fix there needs
about 70 ps of setup slack at SS, as at 1.45 GHz.

A fix with one gate adds that gate and the legs, 48 to 70 ps at SS, so a logic
fix needs about 70 ps of setup slack at SS on the path it cuts. A path with
less is served by a flop, which gives each half a cycle of its own. The spare
figures of each release (``runs/spares.rst``) give the share of endpoints with
that slack.

Placement
~~~~~~~~~

The groups are placed fixed at the floorplan, after the taps and before
timing-driven placement, so the design places round them and repair can't
move them. The flow puts them on a diamond lattice of 0.9 of the radius (rows
13.5 um apart, groups 27 um apart in a row, every other row shifted by
half), snapped to free sites, and then adds a group wherever a row position is
still out of reach, at the spot near it that reaches most of the others, and
wherever a region holds none. Each lane stripe, the tracker fence, the SRAM
channel and the east region hold at least one. The groups count in the
utilization and in each region's density at placement. The east region,
narrower than a group's reach, holds a column of groups and is widened for
them, and the tracker fence is filled 0.03 below the logic fill, down from
0.05, so that the lanes beside it keep their density under 60% with the spares
in them. The plan is ``flow/spares.txt``, and ``make check-spares`` holds the
layout to it.

Power
-----

The plan expected 55 to 85 mW at TT, 2 to 3 W/mm2, of which 22 mW at clock
pins and 14.4 mW in twelve SRAMs. At six lanes the workload of the testbench
drew about 114 mW at sign-off in releases 1.0 to 1.3, 3.4 W/mm2 of die.
Release 1.4 draws 90.9 mW, 2.7 W/mm2, against a goal of at most 103.0 mW in
its sign-off configuration. By group and kind, from sign-off's power table on
the 1.4 release build:

======================  =======  ==========================================
Group                   mW       Note
======================  =======  ==========================================
flops, all groups       31.0     clock pins included
clock tree              15.4     1,270 buffers and 369 clock gates
SRAMs                   15.6     six, from their Liberty view
lanes 0 to 5            33.7     flops included
window and unwrap       6.3
tracker                 5.9
hold buffers            1.4      5,523 cells
======================  =======  ==========================================

The flops' row overlaps the others, which include their own flops. The IR
analysis takes 1.2 mW for each SRAM, as the requirements state, and sign-off
adds the same 7.2 mW to its power figure. The plan of release 1.4 and the
changes it made are in *Santolina-SVR power plan of release 1.4* and the run
record *Power recovery of release 1.4*.

Power grid
----------

M1 and M2 carry the rails. Straps run on M5 (vertical, 0.12 um every 5.4 um),
M6 (horizontal) and M7 (vertical), with M4 to M5 macro grids over the SRAMs.
On M6 and M7 a VDD and a VSS strap of 0.288 um each repeat every 2.304 um, so
the two rails together cover a quarter of each layer and each rail an eighth.
A rail then acts as a sheet of about 3 ohm (0.38 ohm a square over an eighth
of M6 and of M7 in parallel), and a bump that feeds area A at current density
J drops about ``J A R / (2 pi) ln(r / 8 um)`` across its 16 um pad, where r
is the distance to the farthest point it feeds. This estimate read 2.2% where
sign-off measured 2.55% on the same layout, because it leaves out the vias
and rails below M6, so it is used only to compare maps.

The slice is fed by 24 bumps on a chessboard of 6 columns by 4 rows over the
die, 38.7 um apart east-west and 36.3 um north-south, VDD and VSS
alternating in both directions, 12 a rail against the 13 that one bump per
2,500 um2 allows. The outer bumps stand half a pitch inside the die's edge
(19.4 um and 18.2 um), and the farthest point of every edge is 57.8 um from
the nearest bump of either rail. Turned half a turn about the die's centre
each rail's map is its own, and mirrored east to west it is the other rail's.
Inside the die the rails differ: VDD's far corners are the south-east one,
beside the SRAMs and the output registers, and the north-west one, and the
SRAM region's farthest point is 50 um from a VDD bump and 39 um from a VSS
bump.

The pads and bumps belong to the chip's redistribution layer above M7, which
the slice does not draw. Each pad connects to the M7 straps of its own rail
under it, six or seven of them since the bump pitch is not a whole number of
strap pitches, and the other rail's straps pass under it. Each own-rail strap
under a pad gets a feed point at three heights across the pad. These points
are sign-off's power sources, and the integration notes give the map as what
the chip's bump plan must give the slice.

Sign-off assumes 1.2 mW for each of the six SRAMs (six at six lanes, where
the plan had twelve at twelve). The first map put each rail on its own 50 um
grid, VSS half a pitch off VDD. It gave VDD 15 bumps and VSS 12, and left the
east 40 um of the core beyond the last VSS column, where VSS dropped 4.0% and
VDD 1.7% on the same straps. On that layout the chessboard read 2.55% on VDD
and 1.94% on VSS (run record *Static IR drop*). The straps stay at a quarter
of M6 and M7. Signals take 10.6% of the M6 tracks over the SRAM region in the
release build, so the straps and the buses together use about 36% of M6
there.

Hierarchy
---------

The RTL is one module per file in ``rtl/``. Cycle numbers below are counted
from the input register (cycle ``n`` holds ``x_I(n)``), and a signal "at
``n+k``" is a register output that holds the value for input cycle ``n`` in
cycle ``n+k``. ``rst`` is the internal reset of the domain (active high,
synchronous), and every unit that gates clocks takes ``scan_en``.

======================================  ==================  ===================================================
Instance                                Module              Work
======================================  ==================  ===================================================
``u_core_reset``, ``u_reg_reset``       svr_reset_sync      two-stage reset synchronizers
``g_lane[k].u_lane``                    svr_lane            one lane: ``u_front`` and ``u_phase``
``g_lane[k].u_lane.u_front``            svr_lane_front      input register, derotator, ring, error, correlation
``g_lane[k].u_lane.u_phase``            svr_phase_lane      fourth power, angle, field rotation, soft field
``u_tracker``                           svr_tracker         lane sums, gain, quaternion, matrix, broadcast
``u_window``                            svr_window          window sums across lanes and cycles
``u_unwrap``                            svr_unwrap          block unwrapping
``u_frame``                             svr_frame_track     frame position, pilots, slip records, counters
``u_fbuf``                              svr_frame_buffer    SRAM banks, address counter, flags
``u_fbuf.g_bank[b].g_ram[j].u_ram``     svr_sram_256x32     wrapper of ``fakeram7_256x32`` (instance ``u_macro``)
``...u_phase.u_field_delay``            svr_delay_ring      field delay of the phase lane, in banks
``u_window.g_part[c].u_*_delay``        svr_delay_ring      past terms of the window, in banks
``u_out``                               svr_slip_corrector  correction, differential decoding, output registers
``u_regs``                              svr_register_port   register port, settings and status crossings
======================================  ==================  ===================================================

Synchronizers are instances of ``svr_sync2`` and clock gates of
``svr_clock_gate`` (``clk``, ``enable``, ``scan_en``, ``gated_clk``), which
wraps the cell ``ICGx1_ASAP7_75t_L``. The top holds the valid and pilot input
registers: ``in_valid`` and ``in_sof`` are ``v_I(n)`` and ``s(n)`` at ``n``.

Unit interfaces (bit widths for one lane; buses across lanes are packed with
lane 0 in the low bits):

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - At
     - Content
   * - ``stk_data`` slice
     - top, front
     - port
     - 28 raw bits of the lane, registered in the front
   * - ``in_valid``
     - top, front/phase/window
     - n
     - ``v_I(n)``
   * - ``coef``
     - tracker, front
     - \-
     - 108 bits, ``m11, m12, m13, m21 .. m33`` from bit 0 up, 12 bits each, from the lane-group register
   * - ``ring_low/high``
     - regs, front
     - \-
     - settings, 7 bits each
   * - ``rot``
     - front, phase
     - n+3
     - ``S1', S2', S3'`` from bit 0 up, 10 bits each
   * - ``ring``
     - front, phase
     - n+3
     - 0 inner, 1 middle, 2 outer
   * - ``valid3``
     - front, phase
     - n+3
     - ``v_I(n)``
   * - ``c2``, ``c3``
     - front, tracker
     - n+7
     - 21 bits each, zero when not valid
   * - ``flip_term``
     - front, tracker
     - n+4
     - ``sign(S1p) * S1'``, 11 bits, zero when not valid
   * - ``track_en``, ``flip_en``, ``gain_shift``
     - regs, tracker
     - \-
     - settings
   * - ``quaternion``
     - tracker, regs
     - \-
     - ``q16``: w, x, y, z from bit 0 up, 16 bits each
   * - ``flip_event``
     - tracker, regs
     - \-
     - one-cycle pulse per flip
   * - ``fourth``
     - phase, window
     - n+8
     - ``vr, vi`` (12 bits each, vr low), zero when not used
   * - ``window_sum``
     - window, phase
     - n+M+12
     - ``Wr, Wi`` (18 bits each, Wr low)
   * - ``window_active``
     - window, unwrap
     - n+M+12
     - window active flag
   * - ``theta``
     - phase, unwrap
     - n+M+19
     - ``theta4``, 9 bits
   * - ``unwrapped``
     - unwrap, phase
     - n+M+21
     - ``U(n,k)``, 11 bits
   * - ``soft``
     - phase, buffer
     - n+M+29
     - ``{I, Q}``, 16 bits, before correction
   * - ``out_valid``, ``out_sof``
     - top pipeline, frame
     - n+M+29
     - ``v_I(n)``, ``s(n)``
   * - ``u_first``, ``u_last``
     - unwrap pipeline, frame
     - n+M+29
     - ``U(n,0)`` and ``U(n,LANES-1)``
   * - ``counts``
     - frame, regs
     - \-
     - 112 bits, FRAMES[15:0], SLIPS, LARGE_CHANGES, OFFSLOT_PILOTS, MISSING_PILOTS, REALIGNS and FLIPS from bit 0 up, 16 bits each
   * - ``frames_high``
     - frame, regs
     - \-
     - FRAMES[31:16], 16 bits

The window unit forms ``window_active`` from ``in_valid`` by the window rule,
low for every window centred before cycle 0. The unwrap unit
delays ``U(n,0)`` and ``U(n,LANES-1)`` to ``n+M+29``, and the top delays
``v_I`` and ``s`` to the same cycle for the frame tracker. The frame tracker
hands the slip corrector, per output cycle, the offset of each cycle together
with the data read from the buffer, so that the correction and decoding happen
in the output stage. The register port delivers the settings into the core
domain and takes a snapshot of the counters and of the tracker's quaternion on
one gated clock. The high half of FRAMES is a register of its own in the frame
tracker (``frames_high``) and in the snapshot (``frames_high_snapshot``), so
that the other counters keep their bit positions. Both halves are taken on the
same edge as the rest of the snapshot, so a read of FRAMES is never torn.

Size and RTL freeze
-------------------

The first synthesis set ``LANES`` to 6 (see ``runs/sizing.rst``): 98,031
cells at 6 lanes against about 82,000 planned, where 8 lanes gave 118,922 and
12 gave 163,469.

The RTL is frozen at commit 384e83d. Its netlist has 98,031 cells and
16,477 um2 of cells and SRAMs at synthesis (14,413 um2 of standard cells).
The outline that 56% utilization gives at 1.6:1 is 232.416 by 145.260 um, a
die of 33,760.7 um2 with a core of 228.096 by 140.940 um. From here on an
RTL change needs a reason from a report, a review or a failing test.

One change followed, for a reason from the power report of the second
sign-off run (run record *Power, hold buffers and clock gating*). The 1,024
valid and slot flags of the frame buffer were its one large group of
registers on the bare clock without a reason. Each group of 16 is written in
16 cycles out of 512, so each group now has a clock gate of its own. The
netlist has 97,501 cells and the six SRAMs, and the outline stays as frozen.

Changes in release 1.1
----------------------

Release 1.1 widens FRAMES from 16 to 32 bits. At 16 bits it stopped at
0xFFFF, which a slot every 256 cycles reaches 11.6 ms after a clear
(65,535 x 256 / 1.45 GHz). The slip bar is a share of frames, so SLIPS over
FRAMES could only be read by software that polled faster than that. At 32 bits
FRAMES lasts 758 s, and SLIPS, still 16 bits, lasts 1.16 s at the slip bar.
The other counters keep 16 bits, and the register map keeps its addresses.

1.1 is made as an all-layer ECO on the routed database of release 1.0, not by
a new synthesis and layout (see *Santolina-SVR integration notes*, section
*ECOs*). The RTL stays as released, and the change is kept as a patch against
it (``eco/frames_32.patch`` in the release commit of 1.1), so 1.0 still
rebuilds from its own sources. The patched RTL is the reference for the
equivalence check of the ECO. Release 1.2 folds the change into the RTL.

Changes in release 1.2
----------------------

Release 1.2 carries the FRAMES function of 1.1 in its own RTL. The patch of
1.1 is folded into the sources and the testbench, with its ports and widths as
they were: ``frames_high`` (FRAMES[31:16]) is a register of the frame tracker
that resets and clears with the other counters, FRAMES stops at 0xFFFFFFFF,
``frames_high_snapshot`` is taken on the edge of the rest of the snapshot, and
FRAMES (0x10) reads ``{frames_high_snapshot, FRAMES[15:0]}``. The testbench
keeps the patch's 32-bit model of FRAMES and its ``frames_wrap`` run, which is
too long for sign-off and runs as a test of its own.

The folded RTL differs from the patch in three places. Each answers a report or
a failing test, as the RTL freeze requires.

* The seven event counters, their stop flags and ``frames_high`` (135
  registers) are clocked through a clock gate of their own
  (``u_frame.u_count_gate``), enabled by a core reset, CLEAR_COUNTS or any
  event. The power record listed them among the frame tracker's registers on
  the bare clock, although they load only on events (run record *Power, hold
  buffers and clock gating*, section *Clock gating*). An event also opens the
  gate for a counter that has stopped, which then holds, so the stop flags stay
  out of the enable. ``svr_frame_track`` gains a ``scan_en`` input for the
  gate's test pin, as the other gated units have.
* The flag that holds the tracker's schedule checks off until a first reset was
  a flop in 1.1. A simulation from random flop values could start it at one,
  or lower ``rst`` at the first edge on which the flag rose, and the checks
  then judged a random history. The testbench run from random flop values
  stopped on the broadcast check at the first clock edge. The flag is now a
  variable with an initializer, which a random start leaves alone, and the
  checks read its sampled value. It feeds the checks alone, so synthesis drops
  it. The run from random flop values is kept as a passing test
  (``make random-start``), with the tracker of 1.1 as its failing case.
* The schedule checks of the lane front were held off by ``rst`` alone and
  failed the same random starts. They now wait for a first reset in the same
  way.

The software view is that of 1.1 (*Santolina-SVR interface*, section
*Register map*). The addresses, widths, stop values and the clear are
unchanged.

Changes in release 1.3
----------------------

Release 1.3 adds three register fields to the silicon of release 1.2. It is
made as a metal-only ECO from the spare cells (see `Spare cells`_), and its RTL
is the reference that the ECO netlist is proved equivalent to, register by
register. ``rtl/`` and ``tb/`` stay those of 1.2, from which the 1.2 base is
rebuilt, and the change is kept as a patch of the RTL, the model and the
testbenches, as 1.1's was.

* REVISION (ID[15:8]) reads 0x01, so ID reads 0x53560106 at six lanes. The
  bits were zero in every earlier release, and later metal-only changes raise
  the value.
* STOPPED (FRAME_STATUS[2]) is 1 while at least one of the seven counters stands
  at its stop value. It is the OR of the counters' stop flags and clears with
  them.
* PILOT_LOST (FRAME_STATUS[3]) is sticky. A slot that counts in MISSING_PILOTS
  sets it when the slot before it had no pilot either. A slot with a pilot
  breaks the run, the first alignment and a realignment included, and a core
  reset breaks it and clears the record of the last slot. A core reset or
  CLEAR_COUNTS clears PILOT_LOST, and a clear in the same cycle as a setting
  slot wins, as for the counters. CLEAR_COUNTS leaves the record of the last
  slot.

The other bits and all timing at the ports are unchanged. The software view is
in *Santolina-SVR interface*, section *Register map*.

The four new registers and their next states, which the ECO must match:

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Clock
     - Next state
   * - ``last_slot_missing``
     - svr_frame_track
     - ``count_clk``
     - 0 on ``rst``, else 1 on ``events[4]`` (a slot without a pilot), else 0
       on ``pilot`` (a slot with a pilot), else held
   * - ``pilot_lost``
     - svr_frame_track
     - ``count_clk``
     - 0 on ``rst`` or ``clear_counts``, else 1 on ``events[4]`` with
       ``last_slot_missing``, else held
   * - ``stopped_snapshot``
     - svr_register_core
     - ``snapshot_clk``
     - ``stopped``, which is ``|saturated``
   * - ``pilot_lost_snapshot``
     - svr_register_core
     - ``snapshot_clk``
     - ``pilot_lost``

``count_clk`` is the counters' gated clock (``u_frame.u_count_gate``) and
``snapshot_clk`` the snapshot clock (``u_regs.u_core.u_snapshot_gate``). The
counter gate needs no new enable term, because it opens on a core reset, on
CLEAR_COUNTS and on every slot, which is an event of FRAMES. The flags are
outputs of the frame tracker, ``stopped`` and ``pilot_lost``, and reach the core
side of the register port beside the counters. The vectors ``snapshot`` and
``frames_high_snapshot`` keep their widths. The register port reads
FRAME_STATUS as ``{22'd0, snapshot[178:177], 4'd0, pilot_lost_snapshot,
stopped_snapshot, 1'b0, snapshot[176]}`` and ID as ``{16'h5356, REVISION,
8'(LANES)}``.

The reset of ``last_slot_missing`` cannot be seen at the ports. After a core
reset the block is unaligned, and its first slot is the first alignment, which
has a pilot. The counter unit test checks that register directly.

The testbench checks the fields at the end of its refused run, which keeps
the bench at twelve runs (the same checks run alone as ``+test=status``), and
against the model in every run, and ``frames_wrap`` reads STOPPED once
MISSING_PILOTS stops. STOPPED at the stop value of each counter is reached only
in the counter unit test (``make frames-counter``), which also drives PILOT_LOST
slot by slot. Hand-made mutants of the new logic are in
``tests/status_mutants``, and ``scripts/status_mutants.sh`` runs the status run
and the unit test on each.

Changes in release 1.4
----------------------

Release 1.4 is a new all-layer base with the function of release 1.3 and less
power. The ports, the register map, the latency of 298 cycles, the rotation
loop of 20 cycles and the timing at every port stay as above, and so does the
outline. The plan and its figures are in *Santolina-SVR power plan of release
1.4*.

ID keeps REVISION 0x01 and reads 0x53560106. REVISION tells software which
register fields exist, and 1.4 has exactly the fields of 1.3, so software must
treat both alike. A new value would make software that checks it refuse or
mistake a part whose registers it already knows. How a test program tells the
two apart is in *Santolina-SVR integration notes*.

Three changes of the RTL stop clocks and logic that did no work. None changes
a value at a port in any cycle.

* Each SRAM is clocked through a clock gate of its own
  (``u_fbuf.g_bank[b].g_ram[j].u_ram_gate``). The write bank's gates open in a
  cycle whose write register holds a valid cycle (``write_valid``), and the read
  bank's gates when the entry about to be read has its valid flag set
  (``read_next``, the next value of ``flag_valid``). A word that is not written
  keeps an older one, but its flag is clear and it is never read. The macro
  draws its clock energy at every edge, enabled or not, so this is the only
  way to save it.
* The delay lines of the field in each phase lane (``M + 18`` cycles, 24 at six
  lanes) and of the window's past terms (``2M - 2`` cycles, 10 at six lanes)
  are ``svr_delay_ring`` instances. A ring holds the words of a line in banks
  that shift in turn, one bank an edge, so that each word is clocked once in
  as many cycles as there are banks, and an output register takes the last
  stage of the bank whose word is due. Each user takes the largest bank count
  up to six (field) or three (window) that divides its delay, so the delay is
  exact at every lane count: six banks of four stages for the field and three
  banks of three for the window at six lanes. The field delay loads a stage
  only for a valid symbol and the window's past terms only while their window
  can be active, each stage under the flag of the shift register stage that it
  stands for. The output register of the window's sliding-sum ring loads every
  cycle and stands on the bare clock. The delay of every line and the word it
  hands on for every valid symbol or active window are those of release 1.3.
  After a reset the first words out of a ring may come from before it, as they
  did from the shift registers, and the same masks cover them (the window's
  start-up clear and the valid pipeline of the phase lane). The unwrapper's
  eight-stage delay of the end lanes stays a shift register, since a ring saved
  0.2 mW there for eight clock gates and 16 um2.
* The input register of each lane (``lane_q``) loads only when ``stk_valid`` is
  high in that cycle, and the three derotator stages load only for a valid
  symbol (``in_valid``, ``valid_q[1]``, ``valid_q[2]``), each behind a clock
  gate. The equalizer's data in cycles without a valid symbol no longer moves
  the derotator, the error and correlation logic or the ring decision. Their
  outputs for invalid symbols were cleared before and still are. The
  coefficient register keeps loading every cycle, since it belongs to the
  rotation loop.

The bench holds these changes to the function. Each has a unit test and
hand-made mutants (``make delay-ring frame-buffer-unit lane-front lane-counts
ring-mutants``), the lane front's against the lane front of 1.3 and the phase
lane's and window's against those of 1.3 at 6 to 14 lanes, and ``make
equiv-release`` proves every other unit equal to that of 1.3.

Changes in release 1.5
----------------------

Release 1.5 is a 1.6 GHz speed grade of the block, a new all-layer base with
the RTL of release 1.4 unchanged. Six symbols a cycle give 9.6 GBd per
wavelength at 1.6 GHz. The ports, the register map, the latency of 298
cycles, the rotation loop of 20 cycles, the outline, the pins and the pin
orders stay as above, and so does every limit but the period (see `Timing
plan`_). The one layout is signed off as ``santolina_svr_1600`` at 625 ps and
as ``santolina_svr`` at 689.655 ps, and the same part serves either clock.

The speed comes from the flow (*Santolina-SVR speed plan of release 1.5*).
Synthesis gives the netlist of 1.4, every layout stage repairs at 625 ps, SLVT
cells with 60 ps of slack or more go back to LVT after routing so that the
share stays under 28%, and repair no longer sizes clock gates up to the
``ICGx*DC`` cells, whose clock pin loads the tree 2.7 times as much as that of
the plain gates. ``make equiv-release`` proves all 20 units, the top
among them, equal to those of release 1.4.

ID keeps REVISION 0x01 and reads 0x53560106. The register fields and their
behaviour are exactly those of 1.4, so software must treat both alike, and the
speed grade is a property of the part that the test program and the package
marking carry, not a register field. The locked testbench reads that value as
well. How a test program tells the two apart is in *Santolina-SVR integration
notes*.

Changes in release 1.6
----------------------

Release 1.6 is a new all-layer base with one change to the RTL of 1.5: the
window unit holds the active flag of every window centred before cycle 0 low,
as the window rule of `Phase estimator`_ gives, so that after a core reset the
first unwrapping step is that of cycle 0. Both grades, the ports, the register
map, the latency, the rotation loop, the outline, the pins and the pin orders
stay as in 1.5, and ID still reads 0x53560106. The floorplan splits the rows of
the two lane stripes beside the tracker evenly and fills the tracker fence 2
points under the logic fill, so that every region stays under 60% after global
placement. ``make equiv-release`` proves all 20 units equal to those of
release 1.4, the window once 1.4's is given the same rule.

Twelve-lane derivative
----------------------

``santolina_svr_x12`` is the block at the planned count of 12 lanes, with each
lane laid out once as a hardened block and placed twelve times. It takes 12
symbols a cycle, 17.4 GBd at 1.45 GHz, and has the one grade of 689.655 ps.
Its clocks, modes, uncertainty, derates, port budgets, IR limit and metal
stack are those of ``santolina_svr`` at 1.45 GHz, as its locked limits give.
The RTL of every unit is the main line's. The two levels, their floorplans and
the flow that builds them are new.

This section is the plan, written before the first layout of either level.
Figures from synthesis name their run. The others are plan estimates and are
marked as such. The measured figures will go into the derivative's run record.

What changes with the lane count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sizing rules above hold at ``LANES = 12`` without change:

==========================  ========================  ========================
Item                        Six lanes                 Twelve lanes
==========================  ========================  ========================
``stk_data``                168 bits                  336 bits
``fec_soft``, ``fec_bits``  96 and 12 bits            192 and 24 bits
window half-width ``M``     6 cycles                  3 cycles
window                      73 symbols                73 symbols
latency ``L = 292 + M``     298 cycles                295 cycles
rotation loop               20 cycles                 20 cycles
frame buffer                two banks of 3 SRAMs      two banks of 6 SRAMs
ID                          0x53560106                0x5356010C
lane pairs of the tracker   3                         6
==========================  ========================  ========================

The window reaches ``M = 3`` cycles each way, which is seven cycles of twelve
lanes, but it runs from lane ``k`` of cycle ``n-M`` to lane ``k`` of cycle
``n+M``. It therefore holds ``2 x 3 x 12 + 1 = 73`` symbols, as the Sizing
table gives, and not 84. Each word of SRAM ``j`` in either bank holds lanes
``2j`` and ``2j+1``, as at six lanes. At ``G = 2`` the loop gain is about
``2^-(4.4 + G)``, 0.012, against the bound of 0.0766 at a delay of 20 cycles.

Two levels
~~~~~~~~~~

Flat, the RTL at 12 lanes synthesizes to 171,358 cells, of which each lane
takes 10,539 (the figures behind the derivative's locked cell limit). With the
15% that release 1.5 grew from synthesis to routing, that is about 197,000
cells. One sign-off level fits about 110,000 cells on this machine, and the
kit's sign-off ran out of memory at 150,000, so the lane is hardened and each
level is signed off on its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instance
     - Content
   * - top
     - ``santolina_svr_x12``
     -
     - everything outside the lanes, the 12 SRAMs among it
   * - lane
     - ``svr_lane_x12``
     - ``g_lane[k].u_lane``
     - ``svr_lane`` at ``WINDOW_HALF`` 3 (instance ``u_lane``), with
       ``scan_in`` and ``scan_out``

``svr_lane_x12`` has no parameters, and the top instantiates it twelve times
without an override, so one layout serves every copy. Its scan ports are in its
RTL, where ``scan_in`` is unread and ``scan_out`` is tied low, so that its RTL
and its abstract have the same ports. The chain is stitched into the netlist
after the floorplan, and both levels' sign-off configurations list the scan
ports as inserted. The compile orders are ``rtl/files_x12.f`` (top, all RTL)
and ``rtl/files_lane_x12.f`` (lane). A unit inside a lane is reached through
the wrapper, as in ``g_lane[k].u_lane.u_lane.u_front``.

The trial synthesis of each level at 689.655 ps, with the lane read as a box at
the top, gave these figures. The scan twin of a flop adds 0.073 um2:

=====  =======  ===================  ======  ========================
Level  Cells    Area (um2)           Flops   Area with scan twins
=====  =======  ===================  ======  ========================
lane   9,907    1,475                1,982   1,620
top    45,107   10,791, SRAMs 4,131  9,935   7,385 without the SRAMs
=====  =======  ===================  ======  ========================

By group the top's area is the tracker 2,715 um2, the window 2,078, the frame
buffer's logic 822, the slip corrector 441, the unwrapper 198, the frame
tracker 159 and the register port 132.

Lane ports and budgets
~~~~~~~~~~~~~~~~~~~~~~

The lane has the ports of ``svr_lane`` and the two scan ports, 306 signal pins
in all. Every path between the levels starts or ends at a register on one
side. Each lane output leaves a register of the lane, and the lane's share of
that path is the register's clock-to-output and the wire to the pin. Each
input comes from a top register, or from a top pin and then ends in a lane
register. The budgets count from the mean clock arrival at the lane's
registers, as at the six-lane block's ports. They are plan estimates at about
1 ps per um of wire on M6 and M7 with repeaters at SS and 50 ps of
clock-to-output:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Other end at the top
     - Budget
   * - ``lane_data``
     - in
     - 28
     - ``stk_data`` pins on the west edge, 87 um (even lanes) to 140 um (odd
       lanes) away
     - 460 ps
   * - ``data_valid``
     - in
     - 1
     - ``stk_valid`` pin at mid-height, up to 217 um from lanes 1 and 11
     - 500 ps
   * - ``in_valid``
     - in
     - 1
     - the valid input register in the spine
     - 400 ps
   * - ``rst``
     - in
     - 1
     - the core reset synchronizer at the middle of the south edge
     - 400 ps
   * - ``ring_low``, ``ring_high``
     - in
     - 14
     - the settings in the register port, mid-north, up to 240 um away
     - 300 ps
   * - ``coef``
     - in
     - 108
     - the tracker's group register in band ``k/2``
     - 150 ps
   * - ``window_sum``
     - in
     - 36
     - the window's output register
     - 150 ps
   * - ``unwrapped``
     - in
     - 11
     - the unwrapper's estimate register
     - 150 ps
   * - ``c2``, ``c3``, ``flip_term``
     - out
     - 53
     - the tracker's pair sum (an add) and its group register
     - 520 ps
   * - ``fourth``
     - out
     - 24
     - the window's input register
     - 520 ps
   * - ``theta``
     - out
     - 9
     - the unwrapper's angle register
     - 520 ps
   * - ``soft_field``
     - out
     - 16
     - the frame buffer's write register, 85 to 170 um away
     - 520 ps
   * - ``scan_en``
     - in
     - 1
     - the ``scan_en`` pin
     - 0 by case analysis in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the ``scan_in[k]`` pin, the first flop of chain ``k``'s top segment
     - half the shift period
   * - ``clk``
     - in
     - 1
     - the top's clock tree
     -

An output budget of 520 ps leaves the lane about 150 ps from its clock to the
pin after the 21 ps of uncertainty, so the lane keeps its output registers at
the pin edge. The Stokes bus and ``data_valid`` have no register in the top,
because the input register stands right behind each pin as in the six-lane
block. They spend the equalizer's 310 ps and then cross the west column, and
for odd lanes the spine as well. ``data_valid`` enables the lane's input clock
gate. The plan first gave it 530 ps, which left the lane about 80 ps for the
wire from its pin to that gate, too little once the lane was placed, so the
top buffers the valid to reach every band in 190 ps and the port takes 500 ps.
The ring settings feed the ring decision, which needs more of the period than
the other far inputs, so the top buffers them to every band in 300 ps. In the shift mode
every port takes half of the 10 ns shift period.

Lane outline and pins
~~~~~~~~~~~~~~~~~~~~~

The lanes stand in six row bands of the core height, two to a band, so a lane
is one band high: 684 rows / 6 = 114 rows, 30.780 um. The count is even, so
lanes that abut keep the rows' orientation. The width comes from the lane's
1,620 um2 at about 62% starting utilization, 84.9 um, taken down to 84.672 um,
196 steps of the 0.432 um grid that the sites and the M4 and M5 tracks share.
The outline is 84.672 x 30.780 um, 2,606.2 um2, and the lane starts at 62.2%,
63.3% with its spare groups. That is above the 60% that the six-lane floorplan
check allows a region after global placement, so the lane's own floorplan check
takes its own bound and the lane's global route is the test of it.

Lane ``k`` stands in band ``k/2``. Even lanes take the west column mirrored
(MY) and odd lanes the east column (R0), so each lane's pin edge, the west edge
in R0, faces the spine. Lanes ``2j`` and ``2j+1`` face each other across the
spine in band ``j``. Their pins on both die edges are level with that band,
their pair sum and group coefficient register stand between them in the spine,
and the SRAM word that holds the pair is written from that band.

All 306 pins are on that edge, on M4, two tracks (0.096 um) apart and centred.
The edge holds 641 M4 tracks (30.78 um at 0.048 um), and the pins span
``305 x 0.096 = 29.28`` um, 611 tracks. That leaves 30 tracks, 15 at each end,
which is room for 15 more pins at the same spacing. Every second track is a
pin, the tight case X7 of the design review. The north and south edges abut the
next lanes, and the other long edge faces the die's west edge from the west
column, so a second edge would lengthen the wires of half the lanes by a lane's
width. The fallback is a second layer. If the lane's floorplan check or the
top's global route at the pins fails, part of the pins move to M6 between the
top's straps, and the lane reaches them by V5 at its edge. The top's straps
must then leave those tracks free over the lane's edge.

Top floorplan
~~~~~~~~~~~~~

The top follows the data flow from west to east. The Stokes bus enters on the
west edge and crosses the west column to the spine, where both lanes of a band
have their pins. The tracker, the window and the unwrapper stand in the spine,
the tracker at mid-height, so that the lane sums and the coefficient broadcast
each span half the height. The soft fields leave the spine eastward across the
east column to the SRAM band, and the output bus leaves on the east edge.

==============  ====================  =========  ==============================================
Region          x in the core (um)    Width      Holds
==============  ====================  =========  ==============================================
west column     0 to 84.672           84.672     lanes 0, 2 .. 10, mirrored
spine           84.672 to 137.376     52.704     tracker, window, unwrapper, valid and pilot
                                                 input registers, the top's scan segments
east column     137.376 to 222.048    84.672     lanes 1, 3 .. 11
SRAM band       222.048 to 298.080    76.032     12 SRAMs, frame buffer logic, frame tracker,
                                                 slip corrector, output registers
==============  ====================  =========  ==============================================

Every boundary lies on the 0.432 um grid. The twelve SRAMs (8.36 x 42.0 um)
stand as four columns of three at the south edge of the core, 126.3 um tall, in
two mirrored pairs whose pins face a shared channel. Bank 0 is the west pair
and bank 1 the east pair. The 58.4 um above the stacks and the strip east of
them hold the frame tracker, the slip corrector and the output registers. The
register port sits at the middle of the north edge, and ``clk``, ``rst_n`` and
the scan pins at the middle of the south edge. The Stokes pins run in lane
order from the south on the west edge, with ``stk_valid`` and ``stk_sof``
between lanes 5 and 6. The east edge holds the output bus in the same order,
with ``fec_valid`` and ``fec_sof`` between lanes 5 and 6.

Core size
~~~~~~~~~

The core is sized as the six-lane block's was, from the scan-twin area at 56%
starting utilization, and then checked against the column geometry:

=============================  ==============
Item                           Area (um2)
=============================  ==============
12 lanes at 1,620              19,440
top without SRAMs              7,385
12 SRAMs                       4,131
total                          30,956
core at 56%                    55,279
chosen core                    55,049 (56.2%)
=============================  ==============

The core's height is six lane bands, 184.680 um. A die of 1.6 to 1 with a
margin of 2.16 um (eight rows) is then 302.400 x 189.000 um, with a core of
298.080 x 184.680 um, and the columns fill that width exactly:
``2 x 84.672 + 52.704 + 76.032 = 298.080`` um. The spine holds 4,991 um2 of
logic before the scan twins on 9,733 um2 (51%), and the SRAM band holds the
SRAMs and 1,669 um2 of logic on 14,042 um2 (41%).

Long wires and the rotation loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage has about 535 ps for logic and wire at 689.655 ps. A full stage of the
pipeline spends about 500 ps of that in logic, which leaves room for about
35 um of wire, while a hop from register to register without logic can carry
several hundred um. The long wires of the top are these (plan estimates):

.. list-table::
   :header-rows: 1

   * - Wire
     - Span
     - Registers on the way
   * - lane sums ``c2``, ``c3``
     - half the height, 92 um, and up to half a lane width inside the lane
     - pair sum in the band, half sum of three pairs, total at the tracker,
       each one add with 30 to 46 um of wire
   * - coefficient broadcast
     - the same, from the tracker
     - middle register, group register in the band, the lane's coefficient
       register, each a copy without logic
   * - fourth powers
     - up to 103 um from a lane pin to mid-height
     - the window's input register, with nothing added ahead of it
   * - Stokes bus
     - 87 um to even lanes, 140 um to odd lanes
     - none in the top, the lane's input register behind the pin
   * - soft fields
     - 85 to 170 um from the spine to the channels of the SRAM band
     - the frame buffer's write register in the channel

The loop's 20 cycles split between the levels. The lane holds the derotator
(3), the ring decision and error (2), the correlation (2) and the coefficient
register (1). The top holds the lane sums (3), the gain (1), the increment (2),
the accumulator (1), the matrix (3) and the broadcast (2). The registers of the
loop table cover the loop's long wires at 689.655 ps. The broadcast hops carry
no logic, and each sum hop carries one add of 22 to 25 bits with at most 46 um
of wire. No register is added, the loop stays at 20 cycles, and the four spare
cycles stay spare. Should the top's first timing show a sum hop short, a spare
cycle takes its register, and the loop table above changes first.

The window's total adds all twelve lanes in one stage, where the six-lane block
added six, across a spine whose outer bands lie 154 um apart. The hop from the
lane pins to the window's input register carries no logic and has 520 ps, so
those registers can gather at mid-height and the adds behind them need not
carry the height. We still expect this to be the top's tightest stage, and the
first placement will show it.

Track budget over the lane columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M6 (horizontal, 0.064 um pitch) and M7 (vertical) belong to the top over the
lanes. A band of 30.78 um has 481 M6 tracks. The top's straps (0.288 um, two
every 2.304 um) cover a quarter of the layer and, with their spacing, block 12
of every 36 tracks, about 160 in a band, which leaves about 321. Per band
``j`` the signals take (plan estimate):

.. list-table::
   :header-rows: 1

   * - Over
     - Buses
     - Tracks
     - Share of the free tracks
   * - west column
     - Stokes bits of lane ``2j`` to its pins at the spine and of lane
       ``2j+1`` on to the spine's east side, 28 each, and the valid and pilot
       pins in bands 2 and 3
     - 56 (58)
     - 17%
   * - east column
     - soft fields of lanes ``2j`` and ``2j+1`` on the way to the SRAM band
     - 32
     - 10%
   * - SRAM band, bands 0 to 3
     - soft fields in (32) and the output bus out to the east edge (36)
     - 68
     - 21%

The vertical buses (broadcast, sums, window and unwrapper) stay in the spine,
so M7 over the lanes carries the straps and only the clock and scan runs.

Power and IR drop
~~~~~~~~~~~~~~~~~

The lane's grid is its M1 and M2 rails and its M5 straps, and the M5 straps
are its power pins. The top's M6 straps cross the lanes and land on them by
V5, and its M7 straps and bump feed points serve the whole die. The top's bump
map is a chessboard of 8 by 5 sites 37.8 um apart, 20 bumps a rail, under the
22 that one bump a rail per 2,500 um2 allows on its die. The 3% limit of
static drop is split between the levels, 0.6% of the supply inside a lane and
2.4% in the top. The project's own sum (``make ir-sum-x12``) adds the top's
drop at each lane copy's power pins to the lane's own worst drop, for every
copy and both rails. The twelve SRAMs take the locked 1.2 mW each.

Spares in both levels
~~~~~~~~~~~~~~~~~~~~~

Both levels carry spare groups by the rule of release 1.2 at 689.655 ps: the
group of `Spare cells`_, a radius of 15 um from every row position, and groups
placed before timing-driven placement. A metal fix inside a lane changes the
lane's own masks, and with them every copy, so the lane's row positions count
only the lane's groups. Two staggered rows of six are the least that reach
every row position of the outline, and our estimate of the flow's lattice with
its fill is 14 groups a lane (28.8 um2). The same estimate gives the top about
39 groups in the spine and about 42 in the SRAM band, round the SRAMs.

Scan across the levels
~~~~~~~~~~~~~~~~~~~~~~

Each lane holds one segment of 1,982 flops between its ``scan_in`` and
``scan_out``. Chain ``k`` of chains 0 to 11 runs from ``scan_in[k]`` into the
lane, as the RTL connects it, and from the lane's ``scan_out`` through a top
segment placed beside lane ``k`` to ``scan_out[k]``. The top segment follows the
lane rather than leading it, so that every input of a lane stays as the RTL has
it and sign-off's comparison of the lanes' inputs holds without an exception.
Chains 12 to 14 hold top flops alone and chain
15 the ``reg_clk`` domain alone. The trial top has 9,935 flops, of which about
9,840 are on ``clk`` if the ``reg_clk`` domain keeps the 91 of the six-lane
block. The fifteen ``clk`` chains then share about 33,630 flops, about 2,242
each, so each top segment behind a lane is about 260 flops. The lengths
must lie within 5% of each other, and no chain ends on a synchronizer's first
stage. The lane's segment ends on a register with a reset, so that
``scan_out`` is known in the functional mode, as in the main line since
release 1.5.

Clock tree across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane builds its own tree from its ``clk`` pin. The top's tree takes the
twelve lane clock pins as sinks, early by the insertion delay that the lane's
views give, so that the lanes' registers and the top's arrive together. The
Stokes bus lands on lane registers, so the bound of 5% of the period (34.5 ps)
on the spread of the port registers about the mean arrival now reaches into
the lanes. Sign-off counts only each level's own registers, and the project
measures skew and insertion over both levels on the flat netlist (``make
flat-clock-x12``).

The lane's timing views are written from the routed lane, one corner in a
session, from its functional constraints without the driving cell on the
clock. A driving cell on the clock pin is counted into every arc, and a session
with both corners loaded gives the fast view the slow clock-to-output, which
hides hold misses at the top.

Flat timing
~~~~~~~~~~~

Sign-off times the top against the lane's views, and it judges neither timing
across the levels nor whether their budgets agree. The project's flat timing
(``make flat-timing-x12``) reads both levels' final netlists and parasitics in
one session, the lane's parasitics once for each of the twelve copies, and
times setup and hold at SS and FF in both modes with the top's constraints. It
reports the worst paths between the levels against each level's own figures,
and fails on negative slack or on a missing mode or corner.

Sign-off of each level
~~~~~~~~~~~~~~~~~~~~~~

Each level has its own sign-off configuration and is signed off whole, the
lane first and then the top, one run at a time. The machine's notes give
20 minutes and 36 GB at 90,000 cells on ASAP7. With the 15% growth of release
1.5 from synthesis to routing, the lane comes to about 11,600 routed cells with
its spares and the top to about 53,000, both well below that (plan estimates).
The measured time and memory of each level are in the derivative's run record.
