=========================
Palawan-PBL specification
=========================

Palawan-PBL cleans the uplink of four 20 MHz sector carriers in a 5 GHz TDD
point-to-multipoint backhaul hub, where weather radar and impulsive noise hit
the received samples. Each carrier is 64-point OFDM at 20 Msample/s with
80-sample symbols (16 samples of cyclic prefix) and up to 64-QAM. For every
carrier the block finds pulses, soft-blanks the affected samples and rebuilds
the symbol by three rounds of ICI reconstruction. It returns the cleaned
spectrum, with a decision and a reliability for each subcarrier, and a copy of
the blanked samples to the modem.

The block is built in IHP SG13G2 at 140 MHz (``core_clk``, 7.142 ns). The top
level ``pbl_top`` holds the four lane receivers, the register block, the control
split and the output merge. Four identical hardened partitions ``pbl_stream``
(``u_stream0`` to ``u_stream3``) each serve one carrier with three SRAM macros,
so the block has 12 macros. In release 1.0 it has 167,544 placed standard
cells, fill cells not counted, and a partition synthesizes to 30,809 cells and
the top's own logic to 15,710 (see *Size*).

Ports, stream formats and registers are specified in *Palawan-PBL
interfaces*.

Releases
========

Release 1.0 is the signed-off design. Release 1.1 adds a hang time to the
pulse detector (``DETECT.hang``) and gives a window whose samples are all
erased a reliability of 0. It is made as an ECO on 1.0's routed layout, and
its RTL changes are kept as patches in ``eco/`` against the released RTL,
which stays as it is. Release 1.2 adds a second speed grade, release 1.1's
function with ``core_clk`` at 160 MHz (6.25 ns), laid out anew on the same
floorplan (see *Speed grade 160 MHz*). The 140 MHz grade keeps release 1.1's
layouts. Release 1.3 is the 160 MHz grade laid out anew with its latency held
within the limit by the budget's bounds, a revision register, spare cells for
changes on metal alone and transition limits on every net (see *Release 1.3*).
Release 1.4 is the first such change, made on 1.3's routed layouts. It adds
the flag ``STATUS.PULSE`` to every stream and reads 0x0104 in ``REVISION``
(see *Release 1.4*). Release 1.5 mends three faults of the blanked stream's
TLAST, the staleness of positions and the error count of channel sets in
both grades, each laid out anew (see *Release 1.5*). Releases 1.0 to 1.4 keep
their layouts. A rule that
holds for one release or grade only names it, and every other rule holds for
all of them.


Data flow of one stream
=======================

A sample takes seven ``core_clk`` cycles (140 MHz over 20 Msample/s), so a
symbol lasts 560 cycles. One stream passes through these steps:

#. The lane receiver (``pbl_lane_rx``) captures the three data pins and the
   frame pin of its lane on both edges of the 80 MHz lane clock. A 24-bit
   sample (12-bit I and Q) takes four lane cycles. The receiver assembles
   words, opens and closes the receive window and writes the samples to an
   asynchronous FIFO that is read in ``core_clk``.
#. The partition numbers the samples of each receive window from 0. The pulse
   detector (``pbl_detect``) compares a short and a long sliding sum of sample
   power against two thresholds with hysteresis. In 1.1 it can hold its pulse
   state for a programmed number of samples after a pulse.
#. The blanker (``pbl_blank``) gives each sample a 4-bit weight from the
   detector state seven samples either side of it, writes the raw sample and
   its weight to the sample memory, and sends the weighted sample on the
   blanked-sample stream.
#. The modem sends window positions (the sample number of each symbol's first
   useful sample) and channel sets on the control stream (``pbl_ctl``).
#. For each window the reconstruction unit (``pbl_recon``) runs seven
   transforms on the partition's engine (``pbl_fft``). The first is the FFT of
   the blanked samples. Each of three rounds then equalizes, slices and
   remodulates the spectrum, transforms it back, refills the blanked samples
   with the reconstruction and transforms again.
#. The final spectrum is equalized and stored in the window's slot of the
   spectrum memory, and drained from there at the output's pace as one 64-bit
   beat per subcarrier.

At the top, ``pbl_ctl_split`` routes the control stream to the partitions by
TDEST, and two ``pbl_out_merge`` instances merge the four spectrum streams and
the four blanked-sample streams beat by beat, with the stream number in TID.


Arithmetic
==========

The reference model and the RTL must produce identical bits. We use this
notation:

* ``rnd(v, s) = (v + 2^(s-1)) >>> s``, rounding half up with an arithmetic
  shift on a signed intermediate wide enough to hold the sum.
* ``sat_B(v)`` clamps ``v`` to the signed range ``[-2^(B-1), 2^(B-1) - 1]``.
* ``W`` is the parameter ``FFT_WIDTH``, set to 12 in ``pbl_stream`` (legal 12 to 16).
* ``bitrev6(p)`` reverses the six bits of ``p``.

Sample number ``n = 0`` is the sample that carries the window start in a
receive window. Every accepted sample increments ``n``, which is 16 bits wide
and wraps. ``n_written`` is the number of samples of the current receive window
that have been written to the sample memory.

Detector
--------

Power, sums and pulse state for every sample ``n`` of a receive window:

* ``pw[n] = (I*I + Q*Q) >> 8``, unsigned, 16 bits.
* ``S[n]`` is the sum of ``pw[n-7] .. pw[n]`` and ``L[n]`` the sum of
  ``pw[n-63] .. pw[n]``, with ``pw[m] = 0`` for ``m < 0``. Both sums clear at the
  window start.
* ``h[n] = 0`` for the first 63 samples of the window (``n < 63``). After that,
  if ``h[n-1] = 0`` then
  ``h[n] = (128*S[n] > thr_on*L[n])``, and if ``h[n-1] = 1`` then
  ``h[n] = (128*S[n] > thr_off*L[n])``.

The thresholds ``thr_on`` and ``thr_off`` are 8-bit register fields in units of
1/16 of the ratio of short-window to long-window mean power, because
``(S/8) / (L/64) > thr/16`` is the same test as ``128*S > thr*L``. The pulse
counter counts every rising edge of ``h``.

The long sum drops ``pw[n-64]`` as it adds ``pw[n]``. We recompute that
trailing term from the raw sample read back on the sample memory's port A
rather than keep 64 powers in flops.

Hang time (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~

In 1.1 the pulse state is held for ``hang`` samples after the last sample that
passed its test, where ``hang`` is ``DETECT[23:16]`` (0 to 255 samples, reset
0). ``pass[n]`` is the test of 1.0 above, against ``thr_on`` when
``h[n-1] = 0`` and against ``thr_off`` when ``h[n-1] = 1``. The detector counts
the samples since the last pass in ``a``, which saturates at 255:

* ``a[n] = 0`` if ``pass[n]``, and ``a[n] = min(255, a[n-1] + 1)`` otherwise.
* ``h[n] = 0`` for ``n < 63``, as in 1.0.
* After that, ``h[n] = pass[n]`` if ``h[n-1] = 0``, and
  ``h[n] = pass[n] OR (a[n-1] < hang)`` if ``h[n-1] = 1``.

So ``h`` stays 1 for exactly ``hang`` samples after the last passing sample,
and with ``hang = 0`` the pulse state is 1.0's in every sample. The window
start clears the sums as in 1.0 and ``h`` is 0 for the first 63 samples, so a
hang never runs into the next receive window. ``a`` is not cleared at the
window start. It matters only while ``h = 1``, and every pulse begins with a
passing sample, which clears it.

A write of ``hang`` acts on the next sample processed, also during a hang. The
new value is compared with the samples already counted. A value at or below
``a``, 0 among them, ends a running hang at once, so the next sample keeps
``h = 1`` only if it passes its test. A larger value holds ``h`` until ``a``
reaches it. We keep ``a`` in an 8-bit register beside ``h`` rather than load a
down counter from ``hang`` at each pass, because a loaded counter would see a
new value only at the next pass.

The blanker, its look-ahead of seven samples and the pulse counter are
unchanged. While ``h`` is held the test is against ``thr_off``, so a pulse
that passes within ``hang + 1`` samples of the last passing sample continues
the held pulse, and close pulses count once in ``PULSE_COUNT``. At the reset
thresholds a strong flat pulse holds ``h`` for at most 42 samples without a
hang, so a hang of 22 or more lets one such pulse erase a whole 64-sample
window (see *Erased windows*).

Blanker
-------

For each sample, ``d[n]`` is the smallest ``|m - n|`` over the samples ``m`` in
``n-7 .. n+7`` of the same receive window with ``h[m] = 1``. The weight is
``w[n] = 2*d[n]`` (0, 2, .., 14) if such an ``m`` exists and 15 otherwise. A
sample with ``w = 0`` is an erasure. With ``CTRL.bypass`` set the weight is
always 15, while ``h`` is still formed and pulses are still counted.

The gain is ``g = 16`` for ``w = 15`` and ``g = w`` otherwise. Each component of
the blanked sample is ``b = rnd(x*g, 4)``, a 12-bit result that cannot
saturate.

Sample ``n`` is written to the sample memory (raw I and Q, weight, erasure)
once ``h[n+7]`` is known. At the end of a receive window the blanker flushes
its remaining samples, and samples past the end do not count as neighbours.

Transform engine
----------------

``pbl_fft`` is a 64-point radix-2^2 single-path delay-feedback engine,
decimation in frequency, forward only, taking one complex W-bit sample a cycle
in natural order and giving results in bit-reversed order. The inverse
transform is formed in ``pbl_recon`` by conjugation. This flow graph defines
the bits::

    v[0..63] = input frame, W-bit re and im

    stage 1, span 32, scaled:
        for i in 0..31: a = v[i], b = v[i+32]; v[i] = S1(a+b); v[i+32] = S1(a-b)

    stage 2, span 16, unscaled:
        for base in {0, 32}, i in 0..15: a = v[base+i], b = v[base+i+16]
            base 0:  v[base+i] = S0(a+b);  v[base+i+16] = S0(a-b)
            base 32: v[base+i] = S0(a.re+b.im, a.im-b.re)
                     v[base+i+16] = S0(a.re-b.im, a.im+b.re)

    twiddle A: for p in 0..63:
        e = (p & 15) * (((p>>5) & 1) + 2*((p>>4) & 1));  v[p] = TW(v[p], e)

    stage 3, span 8, scaled:   blocks of 16, pairs v[b+i], v[b+i+8], i in 0..7, S1
    stage 4, span 4, unscaled: blocks of 8, pairs v[b+i], v[b+i+4], i in 0..3, S0,
                               -j form when ((b>>3) & 1) = 1

    twiddle B: for p in 0..63:
        e = 4 * (p & 3) * (((p>>3) & 1) + 2*((p>>2) & 1));  v[p] = TW(v[p], e)

    stage 5, span 2, scaled:   blocks of 4, pairs v[b+i], v[b+i+2], i in 0..1, S1
    stage 6, span 1, unscaled: blocks of 2, pair v[b], v[b+1], S0,
                               -j form when ((b>>1) & 1) = 1

    output position p carries bin k = bitrev6(p)

The -j form is the butterfly of stage 2 for base 32 (``a + (-j)b`` on top,
``a - (-j)b`` below). Butterfly sums are formed at W+1 bits. ``S1(v) = sat_W(rnd(v, 1))`` and
``S0(v) = sat_W(v)``. The clamp in ``S1`` acts only on the largest difference
(``2^W - 1`` rounds up to ``2^(W-1)``).

The twiddle ``TW(v, e)`` multiplies by ``exp(-j*2*pi*e/64)`` with integer
coefficients ``C = round(4096*cos(2*pi*e/64))`` and
``S = round(4096*sin(2*pi*e/64))``, 14-bit signed (no coefficient falls on a
rounding tie):

* ``re' = sat_W(rnd(v.re*C + v.im*S, 12))``
* ``im' = sat_W(rnd(v.im*C - v.re*S, 12))``

For ``e = 0`` the result is ``v`` exactly. Stages 1, 3 and 5 halve, so the
transform carries a unitary scale of 1/8.

A frame is 64 consecutive input cycles with a constant tag. A new frame may
start in any cycle at least 64 cycles after the previous start, with or without
a gap. The first result leaves ``FFT_LATENCY`` cycles after the first input, at
most 78 and the same for every frame. Each stage keys its butterfly and twiddle
counters to the start mark travelling with the data, so the engine needs no
frame-level control and tolerates its clock stopping whenever it holds no valid
sample. Every multiplier and the twiddle table are pipelined for the slow
corner (registered table output, registered products, then add, round and
saturate).

Reconstruction
--------------

A window at position ``p`` uses the 64 samples at sample memory addresses
``(b + p + n) mod 256``, ``n = 0 .. 63``, where ``b`` is the address of sample 0
of its receive window. It runs seven engine frames in this order:

#. ``F1`` is the FFT of ``y0[n] = refill(r[n], w[n], 0)``.
#. For rounds ``i = 1, 2, 3``: equalize, slice and remodulate ``F_i`` into the
   slot as ``S[k]``, take ``I_i`` as the IFFT of ``S``, and take ``F_(i+1)`` as
   the FFT of ``y_i[n] = refill(r[n], w[n], xhat_i[n])``.
#. Equalize ``F4``, form the reliabilities and store the final words in the
   slot for the drain.

Each step works on one bin or one sample at a time:

Refill
    ``g = 16`` for ``w = 15`` and ``g = w`` otherwise. ``y = rnd(g*r + (16-g)*x, 4)``
    with ``r`` the 12-bit raw component sign-extended to W bits and ``x`` the
    W-bit reconstruction. ``y`` fits W bits. The refill is done on the way into
    the engine, with ``r`` and ``w`` read on sample memory port B and ``xhat``
    read from the slot, both in natural order of ``n``.

Equalize
    ``Z = X*G``, with ``G`` the channel word's inverse (raw value over 4096):
    ``Z.re = sat_12(rnd(X.re*G.re - X.im*G.im, 12))`` and
    ``Z.im = sat_12(rnd(X.re*G.im + X.im*G.re, 12))``.

Slice
    Each axis has ``M`` levels, taken from ``CTRL.modulation`` when the window
    starts: BPSK 2 and 1 (real, imaginary), QPSK 2 and 2, 16-QAM 4 and 4,
    64-QAM 8 and 8. For ``M = 1``, ``idx = 0`` and ``D = 0``. Otherwise
    ``idx = clamp((Z + 128*M) >>> 8, 0, M-1)`` and ``D = (2*idx - M + 1) * 128``,
    so the levels are 256 apart.

Reliability
    ``err = |Z.re - D.re| + |Z.im - D.im|`` and
    ``rel = 255 - min(255, err >> 1)``.

Remodulate
    ``S = D*H``: ``S.re = sat_W(rnd(D.re*H.re - D.im*H.im, 12))`` and
    ``S.im = sat_W(rnd(D.re*H.im + D.im*H.re, 12))``, written to the slot at
    address ``k``.

Inverse transform
    The engine input is ``conj(S[k])`` read in natural order of ``k``, where
    ``conj`` replaces ``im`` by ``sat_W(-im)``. Output position ``q`` is time
    index ``n = bitrev6(q)``, and ``xhat[n]`` is the conjugate of the engine
    output, written to the slot at address ``n``.

The final frame stores ``Z`` and ``rel`` at address ``k``. The drain recomputes
``idx`` from the stored ``Z`` with the window's modulation when it forms the
output beat.

A window's frame starts only after every write of its previous frame has
landed in the slot, because the next frame reads that slot in natural order.

Erased windows (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window is erased when all 64 of its weights are 0. Its first frame is then
the FFT of zeros, and every round refills all 64 samples with its own
reconstruction, so the rounds only confirm their own decisions. Under the
1.0 rule the small slicer error of those decisions gives a high ``rel``,
although no received sample is left. Release 1.0 keeps that rule.

In 1.1 the final frame of an erased window stores ``rel = 0`` on every
subcarrier. ``Z`` and the decisions are formed as in 1.0. The reconstruction
finds an erased window from the 64 weights that ``F1`` reads on sample memory
port B, and keeps the result as a flag per spectrum slot (four flags) until
that slot's final frame is stored.

The rule holds only for windows that are erased throughout. A window with
most but not all of its samples erased keeps the 1.0 rule in both releases.
Its spectrum rests on the few samples left, and its reliability can still be
high, so ``rel`` does not mark it. The modem can find such windows from the
weights on the blanked-sample stream.

The flag does not depend on ``hang``. Without a hang a window is erased only
where ``h`` holds for 64 samples on its own. A flat pulse does not do that at
the reset thresholds, but a signal whose power keeps rising can, and so can a
``thr_off`` below 16 on a steady signal after a pulse. There 1.1 gives
``rel = 0`` where 1.0 gives the usual rule, also with ``hang = 0``.


Memories
========

Each partition holds three macros, each behind a wrapper with port registers in
front of the macro and a register on every output bit. A request presented in
cycle ``c`` returns its read data in cycle ``c+3``. A write in cycle ``c`` is
visible to a read presented in cycle ``c+1`` or later on either port. A read and
a write to the same address in one cycle on different ports is never issued,
and the wrapper asserts that it is not.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Memory
     - Macro
     - Use
   * - sample memory
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 256 samples (3.2 symbols) at address ``(b + n) mod 256``. The write
       address runs on across receive windows. Port A takes the
       blanker's writes and the detector's trailing reads, port B the engine
       input only (the first FFT and every refill).
   * - spectrum memory
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - four slots of 64 words (slot ``s`` at ``64*s .. 64*s+63``), one per
       window in flight or waiting to drain. Port A takes the reconstruction's
       writes, port B the engine input and the drain, with the engine input
       first.
   * - channel memory
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - the loaded channel set, ``H`` and ``G`` for each bin. Written by
       ``pbl_ctl`` only while no window is in flight and read by
       ``pbl_recon``, so the two never meet.

Word layouts:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Word
     - Bits
   * - sample memory
     - ``[11:0]`` raw I, ``[23:12]`` raw Q, ``[27:24]`` weight ``w``,
       ``[28]`` erasure, ``[31:29]`` 0
   * - slot, working
     - ``[15:0]`` re, ``[31:16]`` im, each a W-bit value sign-extended to 16
   * - slot, final
     - ``[11:0]`` ``Z.re``, ``[23:12]`` ``Z.im``, ``[31:24]`` ``rel``
   * - channel memory
     - ``[15:0]`` ``H.re``, ``[31:16]`` ``H.im``, ``[47:32]`` ``G.re``,
       ``[63:48]`` ``G.im``, signed, value = raw / 4096, at address ``k``

The slot's address low six bits are the natural index (bin ``k`` or time ``n``).
A window rewrites its slot in place on every pass, which is safe because a
frame's reads end before its results are written. With the refill at the engine
input the sample memory holds at most about 219 live samples of its 256. A
window is overrun if 256 samples, counted across receive windows, have been
written from its sample ``p`` on before its last refill read.

The read data of the two-port macro arrives about 5.3 ns after the clock at the
slow corner, so every output bit goes straight into a register placed at the
macro. The channel memory's 64-bit word holds ``H`` and ``G`` together and is
read on 256 of every 560 cycles (four equalizations, the first three sharing
their read with the remodulation).


Schedule and latency
====================

A transform takes 64 engine cycles and a symbol needs seven, so the engine is
busy for 448 of the 560 cycles of a symbol and idles for 112. A symbol's
transforms depend on each other, so one symbol spans about 1,050 cycles and two
symbols are in flight in each partition with their frames interleaved on the
engine.

The scheduler follows these rules:

* At most one frame enters the engine at a time. Among the windows whose next
  frame is ready, the oldest goes first.
* A window may wait between any two of its frames, so a collision costs one
  frame and never restarts a chain.
* A window starts when it is at the head of the position queue, its samples
  ``p .. p+63`` are in the sample memory, its channel set is loaded and a slot
  is free. Windows start in queue order.
* Windows drain in start order, and the one-beat packets of dropped windows
  keep their place in that order.
* Bin ``k`` is the ``bitrev6(k)``-th final result, and it may be drained as soon
  as it is written. Bin 0 is the first result, so the first beat leaves right
  after the first final write.
* The drain uses spectrum memory port B in cycles the engine input leaves free.
  The engine input reads that port for six frames of every seven, which leaves
  the drain at least 176 cycles in 560 against the 64 it needs.
* A slot is freed when its last beat has been read.

Latency budget
--------------

The latency requirement is at most 1,200 ``core_clk`` cycles from the time the
last beat of sample ``p+63`` is driven on the lane pins, a quarter lane cycle
before the edge that captures it, to the first ``m_axis_spec_tvalid`` of that
window, with one stream active and the output
always ready. One step of the chain is a frame of 64 cycles, 4 cycles of memory
read and refill, at most 78 cycles of engine latency, at most 10 cycles of
reconstruction pipeline and at most 4 cycles of turnaround, 160 in all. The
limit stays 1,200 cycles in the 160 MHz grade (7.5 us), and the steps that
are counted in samples or in lane clock cycles take more core cycles there.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step, uncontended
     - 140 MHz
     - 160 MHz (1.2)
     - 160 MHz (1.3)
   * - capture, word assembly, FIFO, synchronizer, transport to the partition
     - 16
     - 18
     - 18
   * - detector look-ahead (8 samples) and blanker
     - 64
     - 72
     - 72
   * - scheduler start
     - 4
     - 4
     - 4
   * - six dependent steps
     - 960
     - 960
     - 876
   * - last FFT to its first result, equalize, slot write, drain and format
     - 94
     - 94
     - 94
   * - merge and port registers
     - 8
     - 8
     - 8
   * - total, one window alone
     - 1,146
     - 1,156
     - 1,072
   * - wait behind the older window, back-to-back windows
     - 0
     - 92 (measured, both waits)
     - at most 64
   * - wait behind the younger window's first frame
     - 0
     -
     - at most 63
   * - total, back-to-back windows
     - 1,146
     - 1,248
     - 1,199

At 160 MHz the look-ahead of eight samples takes 64 cycles instead of 56.
The capture step holds about 25 ns of lane-side time, four core cycles
instead of three and a half, and one more cycle is allowed for the worst
phase of a lane clock edge against ``core_clk`` at the FIFO's pointer
synchronizer. The latency run's lanes run at periods drawn between 12.49 and
12.51 ns, so each run sees the phases that its drift passes through. In
release 1.3 the run also repeats the back-to-back windows at eight start
phases of the lanes spread over one core period, at 12.5 ns and 100 ppm off
each way, and its figure is the worst of all.

A window's chain overlaps the next window's, and the engine serves the older
window first. At 140 MHz consecutive windows of a back-to-back burst start
560 cycles apart, three and a half steps, and their frames fall between each
other's. At 160 MHz they start 640 cycles apart. In releases 1.2 and earlier
a step takes 153 cycles in the RTL, and a window of a burst waits twice: 36
cycles behind the older window's frame 4, and 56 cycles behind the younger
window's frame 0, which takes the idle engine 8 cycles before the older
window's frame 4 is ready. A frame is never interrupted. These 92 cycles are
traced in the run record *Frame grants at 160 MHz and the read-back reserve*.

In release 1.3 each dependent step is 14 cycles shorter (see *Release 1.3*,
*Reorder read*), 146 by the bounds and 139 in the RTL. A chain with its waits
(at most 6 x 146 + 64 + 63 = 1,067 cycles) is shorter than two window periods,
so at most two windows share the engine. Under the scheduler's rule a window
waits at most once behind each neighbour, because after one wait the two
windows run one frame apart and each frame becomes ready as the other's ends.
A wait behind the older window is at most a frame (64 cycles, since a tie goes
to the older window), and one behind the younger window's first frame at most
63 cycles. The bounds therefore add up to 1,199 cycles with both waits. With
the RTL's step of 139 cycles the younger window's frame 0 can meet only the
older window's frame 5, which waits at most 641 + 64 - 5 x 139 = 10 cycles,
and the two waits cannot both be long: the bound is then 1,072 + 64 = 1,136.
The 140 MHz grade and release 1.2 keep the old read-back, whose figures rest
on their latency runs (1,104 and 1,192 cycles).

The testbench reports two figures. ``FIGURE latency_cycles N`` is the worst
latency, as defined above, over the latency run (limit 1,200).
``FIGURE symbol_cycles N`` comes from the sustained workload run with all four
streams active and is the largest over the streams of the mean number of core
cycles between the first beats of consecutive cleaned symbols, rounded to the
nearest cycle (limit 560 at 140 MHz and 640 at 160 MHz). While the block keeps
up, the figure equals the input's symbol period. The workload run drives each
lane at a period between 12.45 and 12.48 ns, faster than the nominal 12.5 ns,
at which the symbol period is 560.07 cycles at 140 MHz and 640.0 at 160 MHz.
The figure therefore shows that the block keeps up with that faster input, not
a margin of its own.

Output load
-----------

The merges arbitrate beat by beat, so the blanked-sample port carries 320 beats
and the spectrum port 256 beats of every 560 cycles at full load.


Speed grade 160 MHz
===================

The 160 MHz grade runs release 1.1's RTL with ``core_clk`` at 6.25 ns from
the same chip divider. Its levels are ``pbl_stream_160`` and ``pbl_top_160``,
with the floorplan, clocks, modes, ports, units, memories and chains of the
140 MHz grade. The sample rate does not change, so a sample takes eight core
cycles and a symbol 640. These items change with the period:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 140 MHz
     - 160 MHz
   * - ``core_clk`` period, setup uncertainty (3%)
     - 7.142 ns, 0.215 ns
     - 6.25 ns, 0.188 ns
   * - stream ports, from the mean ``core_clk`` arrival
     - 3.2 ns in, 3.6 ns out
     - the same, leaving 2.86 ns and 2.46 ns inside
   * - bound on register port inputs, resets, scan ports and lane crossings
     - 7.142 ns
     - 6.25 ns
   * - bound on register port outputs (half a period)
     - 3.571 ns
     - 3.125 ns
   * - partition port budgets (40% of the period)
     - 2.857 ns
     - 2.5 ns
   * - symbol period (80 samples at 20 Msample/s, 4.0 us)
     - 560 cycles
     - 640 cycles
   * - engine busy, idle per symbol
     - 448, 112 cycles
     - 448, 192 cycles
   * - latency limit
     - 1,200 cycles (8.57 us)
     - 1,200 cycles (7.5 us)

Hold uncertainty, OCV, corners, the lane clocks and their window, the lane
spread, ``scan_clk``, insertion and skew, the idle ratio, the IR drop budgets
and both outlines are the same in both grades. Every port, register, reset and
mode behaves as in release 1.1, and every rule of this specification that is
given in cycles holds in both grades. At full load the blanked-sample port
carries 320 beats and the spectrum port 256 beats of every 640 cycles, and the
drain has at least 256 free cycles of spectrum memory port B in 640.

The class-by-class timing of release 1.1 at 6.25 ns showed no path that needs
a pipeline stage, so the grade adds no RTL change. Its latency in cycles
differs from release 1.1's by the steps counted in samples and by the wait
of back-to-back windows (see *Latency budget*).

Release 1.3
===========

Release 1.3 runs the 160 MHz grade's function at 6.25 ns with four changes.
Its levels are ``pbl_stream_13`` and ``pbl_top_13``, with the floorplan,
frozen outlines, clocks, modes, ports, units, memories and chains of the
160 MHz grade. Its sources are release 1.1's with 1.3's patches.

Reorder read
------------

In releases 1.0 to 1.2 the engine input reads a slot back in natural order once
the frame before has written its last bit-reversed result there. In release 1.3
the read starts 50 cycles after that frame's first result is written. Result
``j`` of a frame is written ``j`` cycles after the first and lands at address
``bitrev6(j)``, and the read of address ``a`` comes ``50 + a`` cycles after
the first write. ``bitrev6(j) >= j - 49`` holds for every ``j``, so every
address is read at least one cycle after its write. The last read still ends
before the next frame writes its first result into the slot, and the engine
keeps 448 busy cycles in every 640. Each of the six dependent steps is 14
cycles shorter (see *Latency budget*).

Revision register
-----------------

Global address 0x03 is ``REVISION`` (read only): ``[15:8]`` the major and
``[7:0]`` the minor release number, 0x0103 in release 1.3 and 0x0104 in
release 1.4 (see *Palawan-PBL interfaces*, *Global registers*). It reads 0 in
releases 1.0 to 1.2. Each bit comes from a cell pair of its own, a tie-high
and a tie-low cell that are kept through synthesis and layout, with the bit's
net on one of them. The read-back takes the 16 nets as signals, so a new value
is a change of metal alone: a bit's net moves to the other cell of its pair.

Spare cells
-----------

Both levels carry spare cells for later changes on metal alone. They are placed
after global placement in groups on a regular grid over the standard-cell area,
so that every standard-cell row lies within 150 um of a group, in the
partition's core and in the top's strips and bands alike, all inside the frozen
outlines. Each group holds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Use
   * - inverter
     - 2
     - inversion, buffering
   * - two-input NAND and NOR
     - 2 each
     - small logic
   * - AOI21 and OAI21
     - 1 each
     - gating and set terms
   * - two-input multiplexer
     - 1
     - select, hold
   * - buffer
     - 1
     - repeater
   * - scan flop with reset
     - 1
     - state

The gates' inputs are tied, their outputs are open, and they are fixed and
kept. A spare flop is clocked by the clock tree of the domain in which it
stands, its data input is tied and it is stitched into its region's scan
chain, so that a change that uses it keeps full scan. The count follows from
the grid. The top's 480 um bands need two rows of groups, so the top carries
more than the 3% first estimated. Measured on release 1.3's final layouts
(``make spare-cells`` on the layouts of c9b4a4a):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Groups
     - Cells (with ties)
     - Share of placed cells
     - Farthest row point
   * - partition
     - 42
     - 462 (588)
     - 1.23% (1.56%) of 37,674
     - 137.7 um
   * - top
     - 96
     - 1,056 (1,344)
     - 3.96% (5.04%) of 26,676
     - 139.1 um

Design rules
------------

Release 1.3 limits the transition to 1.0 ns on every data net and to 0.5 ns
on every clock path, in both modes and at every corner. The clock paths include
the nets that run from the clock pins to the clock muxes, which are built as
clocks with repeaters placed along the strips:

* the ``scan_clk`` trunk from its pin on the north edge to the five root
  muxes, a clock path in ``shift``,
* ``core_clk`` and each lane clock from their pins to their root muxes, clock
  paths in ``func``.

The top's long nets (register read-back, stream slices, control split and
output merge, and ``scan_out``) have drivers sized for their wire and
repeaters on the upper layers, so that they meet the data limit.


Release 1.4
===========

Release 1.4 is the first change made on metal alone. It takes release 1.3's
routed databases of both levels, adds the flag ``STATUS.PULSE`` (bit 9) to the
register block of every partition and sets ``REVISION`` to 0x0104 at the top.
Its levels are ``pbl_stream_14`` and ``pbl_top_14``. The ports, clocks, modes,
floorplan, scan chains, cycle counts and every other register are 1.3's. Its
RTL and bench changes are patches of their own in ``eco/rel14``, applied only
to 1.4's copy of 1.3's sources, so releases 1.0 to 1.3 still rebuild byte for
byte.

Pulse flag
----------

``PULSE`` lets software see with one read whether a pulse has come since the
flag was last cleared, without clearing ``PULSE_COUNT``. It is sticky and set
by every pulse event, the one-cycle event on the free clock that
``PULSE_COUNT`` counts, and it is cleared by writing 1 to ``STATUS[9]``. Its
rules are given in *Palawan-PBL interfaces*, *Stream registers* and *Where
requests meet*.

In ``pbl_ctl`` the flag sits beside ``lost_flag``, on the same free clock and
reset. It takes the same write decode, a write to offset 0x02, with
``cfg_wdata[9]`` in place of ``cfg_wdata[8]``, and its set term follows the
clear as that of ``lost_flag`` does.

Cells of the change
-------------------

Every cell of both levels stays as 1.3 placed it. No cell is added, removed,
resized or moved, and only the change's own nets are rerouted, with the base
layers held. The sign-off of both levels compares them with 1.3's final
layouts and netlists and requires 0 cells added, removed, moved and resized.

In the partition the change takes the spare flop of the group nearest the
register block, ``spare_25`` (81.6 um from ``lost_flag``), and six of its
spare gates:

* The spare flop holds ``PULSE``. Its D input moves from its tie to
  the set and clear logic, and its ``RESET_B`` from its tie to the register
  block's reset net, which gains one load. The flop keeps its clock, which is
  already the free ``core_clk`` of the register block, its ``SCE`` on
  ``scan_en``, its scan input and its place in its chain, so every chain keeps
  its length and order.
* ``spare_25_nand2_a`` combines the 0x02 decode with ``cfg_wdata[9]``,
  ``spare_25_o21ai`` holds the flag unless a write clears it, and
  ``spare_25_inv_a`` with ``spare_25_nand2_b`` sets it on a pulse event.
* ``spare_25_inv_b`` and ``spare_25_mux2`` put the flag on bit 9 of the
  read-back when offset 0x02 is read. Bit 9 reads 0 there in 1.3, so the
  mux leaves every other offset as it was.

The used spares keep their instance names, because the frozen comparison
counts cells by name and the spare check finds spares by theirs. Equivalence
of 1.4's RTL with the changed netlist pairs the new register with the spare
flop that holds it.

At the top the change is the revision alone. 0x0103 ends in binary 0011 and
0x0104 in 0100, so three bits change: bits 0 and 1 move from their tie-high
cell (``u_high``) to their tie-low cell (``u_low``), and bit 2 from ``u_low``
to ``u_high``. The top takes no spare cell. It holds 1.4's partition, whose
pins and abstract are 1.3's.


Release 1.5
===========

Release 1.5 mends three faults that every earlier release has, in both
grades. The 140 MHz grade is release 1.1's function with the mends, as
``pbl_stream_15_140`` and ``pbl_top_15_140``, and the 160 MHz grade is release
1.4's, as ``pbl_stream_15_160`` and ``pbl_top_15_160``. Each grade is laid out
anew with the flow and settings of its last layout, 1.0's at 140 MHz and 1.3's
at 160 MHz, since the ring adds 256 flops to each partition. The outlines
stay frozen, so the partition's starting utilization rises from 52% to 54.1%.
Ports, registers, clocks, modes, floorplan and cycle counts are those of the
release each grade starts from, and ``REVISION`` keeps 1.4's value in the 160 MHz
grade. The changes are RTL patches in ``eco/rel15``, applied to copies of 1.1's
and 1.4's sources.

* Owed TLAST. Each owed filler keeps the TLAST of the sample it replaces, in
  a ring of 256 bits that is read at the filler sent next and written at the
  one owed next. A lost sample that carries TLAST sets the bit of the newest
  owed filler.
* Stale positions. In its own receive window a position is compared on
  ``n_written - p``. Once that window has ended, it turns stale at the write of
  sample ``p+99`` into the sample memory. The write address runs on across
  windows, so one subtraction of 99 from the written address and a compare
  with each entry's address suffice.
* Channel sets. Every header clears the word count and counts as an error in
  any state but idle, and in the skip state each word's TLAST is checked
  against the 64th word, so a malformed set that is discarded in flight counts
  in ``CTL_ERRORS``.

The rules are given in *Palawan-PBL interfaces*, *Blanked-sample stream*,
*Window positions* and *Where requests meet*.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 48

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 7.142 ns
     - chip divider, north edge
     - partitions, FIFO read sides, registers, split and merge
   * - ``lane<k>_clk``
     - 12.5 ns
     - AFE, west edge, with lane ``k``
     - capture, word assembly and FIFO write side of lane ``k``
   * - ``scan_clk``
     - 40 ns
     - north edge
     - every domain in shift mode

The lane clocks are asynchronous to ``core_clk`` and to each other, and the AFE
never stops them. A lane crosses into ``core_clk`` only through its FIFO (Gray
pointers, eight words) and synchronized status. Overflows and alignment errors
cross as 8-bit Gray-coded event counts, so up to 255 events of each kind between
two ``core_clk`` edges are counted, which covers a stop of ``core_clk`` of 3.2
us at one event every lane cycle. The register port carries no clock.
``reg_req`` passes a two-flop synchronizer, and the protocol keeps the address,
data and direction stable while it is high.

Resets
------

``rst_n`` is active low. It is asserted asynchronously in every domain and
released through a ``pbl_rst_sync`` per domain (``core_clk`` and each lane
clock), two flops of that domain's clock. Every flop that holds control state
has the asynchronous reset. Wide datapath registers whose contents are
qualified by a reset valid bit, and the port registers of the SRAM wrappers,
have none.

``rst_n`` must be held low for at least 64 ns with every clock running. This
covers 8 ``core_clk`` periods (57.1 ns, 50 ns in the 160 MHz grade) and 4 lane
clock periods (50 ns). The
clocks must run because the registers without reset, among them the SRAM
request registers, are cleared by clocking in the idle values that the reset
state drives, and the lane FIFO's synchronizers must settle on the cleared
pointers. Each domain leaves reset two edges of its own clock after ``rst_n``
rises, so the domains come out at different times. No port accepts a
transfer while the logic behind it is still in reset.

Each lane also has a soft reset, started by writing 1 to its bit of
``LANE_RESET``. It resets that lane's receiver and both sides of its FIFO
through a request and acknowledge handshake between ``core_clk`` and the lane
clock, and the bit reads 1 until the handshake completes. Software asks for no
length, since the handshake sets it, but the lane clock must run for it to
finish. A soft reset leaves the other lanes, the partitions and every register
value untouched. If the FIFO's core side had sent a window start without an end,
it sends a window-end marker before any later sample.

``rst_n`` asserted during a soft reset clears the handshake with everything
else, and the soft reset is over when ``rst_n`` is released. Soft resets of
different lanes are independent and may overlap.

Modes and scan
--------------

The block has two modes. In ``func`` every domain runs on its own clock. In
``shift`` mode ``scan_mode`` and ``scan_en`` are 1, ``scan_clk`` at 25 MHz drives
every domain through a ``pbl_clk_mux`` at each clock root, the reset
synchronizers are bypassed and every clock gate is open (the gates' test enable
is ``scan_en``). ``rst_n`` is held high through shift, because through the
bypass it would clear the chains, and it may change only while ``scan_clk`` is
stopped. The partition's ``core_clk`` port carries ``scan_clk`` in shift
mode and is constrained under that name.

There are 22 scan chains:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Logic
     - Chains
     - Scan inputs
   * - partition ``u_stream<k>``
     - 4 each
     - ``scan_in[4k+3:4k]``
   * - lane ``k`` domain
     - 1 each
     - ``scan_in[16+k]``
   * - top ``core_clk`` logic
     - 2
     - ``scan_in[21:20]``

Every chain stays inside one clock domain with its falling-edge flops first,
so no lockup latch is needed. A chain that crossed from a lane domain to
``core_clk`` would see about 3 ns of skew in shift mode and fail hold at the
fast corner, and a chain linking two lanes would break the falling-edge-first
order. ``scan_out`` is tied to 0 in the RTL, and the chains are stitched in the
flow.


Clock gating and idle power
===========================

Every gate is a ``pbl_clk_gate`` with test enable and is held open during
reset.

* Each lane's word assembly and FIFO write side are gated while its receive
  window is closed. The capture flops and the frame detector run always,
  because the lane clocks never stop.
* Each partition's datapath clock is gated at its root, enabled while a sample,
  a control beat, a window, an output beat or a register access is pending.
  The partition's register block stays on the free clock.
* The engine's clock is gated with ``in_valid | busy``.
* The reconstruction unit has its own gate, closed while it is idle.

The target is an idle standard-cell power, with every receive window closed, of
at most 15% of the power at full load, both taken from the sustained workload's
activity. We estimate about 11 mW of ungated top flops and clock trunk against
about 120 mW at full load, near 9%. This is an estimate until the power run on
the routed design.


Floorplan
=========

The figures in the first two parts of this section are the first plan. The
outlines that the RTL freeze fixes follow them, under *Frozen outlines*.

Partition
---------

A partition holds about 375,000 um² of standard cells (17,000 cells, a fifth of
them scan flops of 69 um²) and 243,024 um² of macros:

* two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` of 702.83 x 136.97 um
* one ``RM_IHPSG13_1P_64x64_c2_bm_bist`` of 784.48 x 64.36 um

At 52% starting utilization the core is (375,000 + 243,024) / 0.52 = 1.189 mm².
At 1.2:1, taller than wide, that gives about 995 x 1,194 um.

Every SRAM keeps its pin edge (the bottom edge, Metal2) towards the logic, and
no SRAM is turned by 90 degrees, because its supply pins run upright on Metal4
and the Metal5 straps must cross them. The three macros cannot all stand on the
partition's edges at this width, so they are placed as follows:

* The channel memory is placed at the north-east corner (R0, pins south).
* The sample memory is placed at the south-west corner (MX, pins north).
* The spectrum memory is placed above the sample memory (R0, pins south),
  across an 80 um channel that holds the port registers of both. The channel's
  56,000 um² take the 300 or so port registers (about 20,700 um²) and the hold
  padding.
* The stack is 703 x 354 um. East of it remain only 292 x 354 um = 103,000 um²,
  less than the engine's delay lines alone (63 complex words, 1,764 scan flops
  or about 121,500 um² at ``FFT_WIDTH`` 14). The engine therefore takes the
  middle of the partition above the stack, next to the channel's east mouth.
* The front end (detector, blanker, control) sits in the north-west by the
  pins, and the reconstruction in the north-east by the channel memory.

All 284 partition pins are on the north edge, in its west part. At the
0.48 um pitch of Metal2 and Metal4 they need about 136 um, and about 205 um of
the edge is free beside the channel memory.

Top
---

The die is a rectangle of about 2,200 x 3,300 um (1.5:1), its long side on the
west towards the AFE. The pins are placed by interface:

* lanes on the west in AFE order, lane 0 northmost, each lane beside its
  receiver
* the modem's streams on the east
* the register port, ``core_clk``, ``rst_n`` and scan on the north

The four partitions form a 2 x 2 cluster with 30 um channels, ``u_stream0``
north-west, ``u_stream1`` north-east, ``u_stream2`` south-west and
``u_stream3`` south-east. The north row is placed R0 and the south row MX, so
every partition's pin edge faces an outer band. The cluster is
2 x 995 + 30 = 2,020 um wide and 2 x 1,194 + 30 = 2,418 um tall. With a 60 um
strip on the west, an 80 um strip on the east and 20 um margins, the die is
2,200 um wide, and a 3,300 um height leaves a band of about 420 um above and
below the cluster.

* The north band holds the register block, the clock and reset entry, lane
  receivers 0 and 1 at its west end beside their pins, and the first merge and
  split level for streams 0 and 1 at its east end.
* The south band holds lane receivers 2 and 3 at its west end and the first
  merge and split level for streams 2 and 3.
* The west strip carries only the north-south nets for the south row, about
  125 (register bus, resets and scan).
* The east strip holds the last merge and split level at mid-height, with the
  stream port registers at their pins. Each band's first-level streams, about
  175 nets, climb about 1.2 mm to it. The strip's vertical tracks (Metal2 and
  Metal4 at 0.48 um, TopMetal1 at 3.28 um) number about 357, so these nets take
  about half of them.
* The channels carry only the ``core_clk`` trunk and power, and are at most
  30 um wide.

Lanes 1 and 3 reach their partitions along the bands as registered
``core_clk`` buses. These sums take a partition's outline as its core, so a core
margin inside the partition comes out of the bands.

Frozen outlines
---------------

The RTL is frozen, and with it the partition outline and the die outline. From
here on an RTL change needs a reason from a report, a review or a failing test.

The partition's synthesized netlist holds 622,323 um² of standard cells, with
every flop counted at the area of its scan twin, and 243,022 um² of macros. At
52% starting utilization and 1.2:1 the core is

* (622,323 + 243,022) / 0.52 = 1.664 mm², 1,177.44 um wide (2,453 sites of
  0.48 um) and 1,413.72 um tall (374 rows of 3.78 um)
* surrounded by margins of 21 sites (10.08 um) and 3 rows (11.34 um), so the
  partition outline is 1,197.60 x 1,436.40 um

The die follows from the partition outline:

* width: two 20.16 um margins, the 60 um west strip, two partitions with a
  29.76 um channel (62 sites, the widest within 30 um) and the 80 um east
  strip give 2,605.28 um, or 2,605.44 um on the site grid
* height: 1.5 times the width on the row grid, 3,908.52 um
* the north row stands 1,462.86 um above the south row, the last row boundary
  that keeps the horizontal channel within 30 um (26.46 um), so the cluster is
  2,424.96 x 2,899.26 um and each band is about 482 um tall

The floorplan scripts take both outlines as settings and stop when the
partition's abstract no longer yields the frozen die.

Layers and power
----------------

The partitions route signals on Metal1 to Metal5, with their power grid on
Metal5 and TopMetal1 and their supply pins on TopMetal1. The top routes signals
up to TopMetal1. TopMetal2 carries the chip power and joins the partitions
through a macro grid.

On TopMetal2, two lines of which one is wider than 5 um and which run side by
side for more than 50 um must be at least 5 um apart. This holds for straps and
rings too, and we measure it on the final layout ourselves.

The static IR drop budget is 3% per rail in all, 2% inside a partition
(24 mV at 1.2 V) and 1% at the top (12 mV), because the two levels' drops add.
The first estimates are a few millivolts at each level.


Timing budgets
==============

Setup is checked at the slow corner (1.08 V, 125 °C) and hold at the slow and
fast corners, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Budget
   * - setup uncertainty, 3% of the period
     - 0.215 ns ``core_clk``, 0.375 ns lanes, 1.2 ns ``scan_clk``
   * - hold uncertainty
     - 50 ps
   * - stream ports, against the mean ``core_clk`` arrival
     - 3.2 ns input delay, 3.6 ns output delay
   * - lane data and frame, both edges, against the lane clock pin
     - 1.6 ns minimum, 4.65 ns maximum input delay
   * - ``core_clk`` insertion, flat over both levels
     - at most 5.1 ns
   * - ``core_clk`` skew, flat over both levels
     - at most 0.7 ns
   * - clock-minus-data spread over one lane's capture flops
     - at most 0.3 ns, both corners
   * - paths from the register port and between asynchronous domains
     - at most 7.142 ns

The 5.1 ns insertion matches the modem's clock. We estimate about 3.7 ns at the
slow corner. The stream port delays leave 7.142 - 3.2 - 0.215 = 3.73 ns from an
input pin to its register and 7.142 - 3.6 - 0.215 = 3.33 ns from an output
register to its pin, about 3.2 ns and 2.8 ns after setup, clock-to-output and
skew, so every stream port register is placed at its pin. The delay limit on
asynchronous paths keeps the bits of a Gray pointer, and the held fields of the
register port, within one ``core_clk`` period of their synchronizer.

Lane capture
------------

The lane data is valid from 1.6 ns before to 1.6 ns after each edge at the
pins. With a half period of 6.25 ns that is an input delay of 1.6 ns minimum
and 6.25 - 1.6 = 4.65 ns maximum. The capture flop of a data or frame pin sees a
setup margin of ``1.225 + (t_clk - t_data) - t_setup`` and a hold margin of
``1.55 - (t_clk - t_data) - t_hold``, where ``t_clk - t_data`` is the clock
arrival minus the data arrival at the flop, after the 0.375 ns and 50 ps
uncertainties.

The lane clock's insertion nearly doubles from the fast to the slow corner, so
the capture structure keeps ``t_clk - t_data`` small at both corners:

* Each lane's eight capture flops (four pins, two edges) sit beside its pins on
  a short dedicated branch of a clock mux and one buffer.
* The data pins reach them through matched buffering.
* The falling-edge flops take an inverted clock, which spreads the eight flops
  by about 0.1 ns against the 0.3 ns allowed.

We estimate about 0.9 ns of setup slack at the slow corner and 1.5 ns of hold
slack at the fast corner. The lane capture report lists each flop's
clock-minus-data at both corners.

SRAM paths
----------

The read path is about 5.33 ns x 1.05 for OCV, plus 0.3 ns of wire and setup
and 0.215 ns of uncertainty, 6.11 ns of the 7.142 ns period. The macros also
ask for about 0.87 ns of address hold and 1.03 ns of data hold at the slow
corner (0.35 and 0.40 ns at the fast corner), more than a flop's
clock-to-output of about 0.4 ns at slow and 0.14 ns at fast. Each SRAM clock pin
is therefore tapped about 0.5 ns ahead of its port registers, which adds 0.5 ns
to the read path's slack and to the input hold margin. The remaining hold is
padded with delay cells in the 80 um channel.


Size
====

The first plan put 17,000 cells in each partition, a fifth of them flops, and
10,000 cells in the top's own logic. The signed-off RTL synthesizes to 30,809
cells per partition and 15,710 at the top, and these counts are now the
planned size. The caps stay at 34,000 cells per partition and 20,000 at the
top, so the partition uses 91% of its cap and the top 79%.

The tables in this section are generated by ``make unit-size`` from the
signed-off run of commit 90d3c26, with ``FFT_WIDTH`` at 12. The target reads
each level's synthesized netlist, in which every unit keeps its hierarchy, and
its final DEF, takes cell areas from the kit's slow Liberty, and fails unless
its totals equal the cell counts and cell area of the level's sign-off report.
The RTL has not changed since, and synthesis of it gives the same netlists. The
columns mean:

* Cells are standard-cell instances. The SRAM macros and, at the top, the four
  partitions are not counted.
* Logic cells leave out buffers and tie cells, as the sign-off size check does.
* Flops are the cells with a flip-flop in their Liberty model. Each one becomes
  a scan flop after the floorplan, so the last column counts every flop at the
  area of its scan twin.

Partition
---------

==================================  ======  ===========  =====  ==========  ==================
Unit                                 Cells  Logic cells  Flops  Area (um²)  At scan area (um²)
==================================  ======  ===========  =====  ==========  ==================
engine, delay-line stages            3,880        3,816  1,686     103,270             127,758
engine, twiddle rotators             6,173        6,094    386      73,295              78,948
engine, frame control                  120          117     50       3,044               3,770
reconstruction, equalizer            5,755        5,643    559      76,641              84,864
reconstruction, refill                 865          845    119      12,898              14,633
reconstruction, drain                1,532        1,435    366      28,193              33,505
reconstruction, scheduler and glue     594          574    102       9,635              11,115
detector                             4,972        4,862  1,139      90,661             107,223
control                              3,335        3,228    557      53,043              61,128
blanker                              2,334        2,191    515      41,704              49,180
SRAM wrappers                          509          397    393      20,102              25,806
port logic                             740          624    330      19,665              24,455
Total                               30,809       29,826  6,202     532,151             622,385
==================================  ======  ===========  =====  ==========  ==================

Port logic holds the input and configuration registers, the two output slices
and the five clock gates of ``pbl_stream`` itself. The partition is larger
than planned for these reasons:

* The plan counted about 3,400 flops, and the partition has 6,202. Much of the
  storage is register-file-like and built from flops: the engine's delay lines
  (63 complex words of 2 x 12 bits, 1,512 flops), the detector's eight-entry
  input FIFO (208), its eight short-window powers (128) and the sample carried
  along its 14-stage step pipeline (336), the blanker's seven-sample look-ahead
  (168) and six-beat output buffer, the control unit's eight-entry position
  queue and six 16-bit event counters, and the drain's order queue and beat
  FIFO.
* The multipliers are wide and registered for the slow corner. The equalizer
  forms four 12 x 16 bit products for ``X*G`` and four 4 x 16 bit products for
  ``D*H``, which with its rounding, slicer and 8-stage pipeline take 5,755
  cells. Each of the two twiddle rotators forms three products of 12 or 13
  by 14 bits behind a registered coefficient table (about 3,090 cells each).
  The detector squares each sample with four 12 x 6 bit products and scales
  the long sum by two 4 x 22 bit products.
* Every SRAM wrapper registers each macro input and output bit (393 flops for
  the three macros).
* Synthesis keeps every register of the RTL under its own name and polarity,
  so that sign-off's RTL comparison can pair them. A synthesis of the same RTL
  without that policy gives 30,187 cells and 6,079 flops, so the policy costs
  622 cells (2.0%), 73 of whose 123 flops are in the SRAM wrappers.
* Scan leaves the cell count unchanged but raises the area by 90,234 um²
  (17%). The partition outline was frozen with 622,323 um² at scan area, within
  0.01% of the signed-off netlist's 622,385 um².

Top
---

====================  ======  ===========  =====  ==========  ==================
Unit                   Cells  Logic cells  Flops  Area (um²)  At scan area (um²)
====================  ======  ===========  =====  ==========  ==================
lane receivers         5,864        5,283  1,572     114,949             137,766
register port          1,291        1,241    215      20,358              23,479
control split          1,759        1,573    425      31,926              38,095
output merges          3,339        2,974    640      53,771              63,061
stream slices          3,380        3,120  1,488      88,559             110,157
reset synchronizers       35           35     22       1,290               1,609
clock muxes and glue      42           13      0         365                 365
Total                 15,710       14,239  4,362     311,217             374,532
====================  ======  ===========  =====  ==========  ==================

The top is larger than planned for these reasons:

* The stream slices were not in the first plan. They were added after the
  top's first placement so that every top path to or from a partition pin
  starts or ends at a register beside the pin (run record *First placement of
  the top*). Each slice registers the 24-bit sample stream, the 64-bit control
  and spectrum streams and the 32-bit blanked-sample stream of its partition,
  372 flops for each partition.
* Each lane receiver holds its eight-word FIFO of 26-bit words in flops, with
  Gray pointers and their synchronizers, and sends its two 8-bit event counts
  through 16 synchronizer flops each (393 flops per lane).
* The output merges and the control split carry 64-bit and 32-bit beats
  through a registered stage at each pair of partitions and at the ports.
* Each partition, each band, each lane and ``core_clk`` has its own reset
  synchronizer, eleven in all. Those of the partitions and bands were added
  with the slices.
* Keeping every register costs 62 cells at the top (0.4%).

The block has 4 x 6,202 + 4,362 = 29,170 flops, every one a scan flop in the
layout.

Placed cells
------------

The layout adds clock, hold and repair buffers and tie cells, and repair takes
out or restructures some of the synthesized cells. A placed cell, as in the
sign-off figure ``placed_cells``, is every standard cell of the final layout
except fill, tap and decap cells. Tie cells and antenna diodes are counted,
and macros are not. IHP SG13G2 needs no tap cells and the flow places no decap
cells, so only fill is left out. ``make unit-size`` sorts the placed cells by
the step that made them, from their instance names:

=================================  =========  ========
Cells                              Partition  Top
=================================  =========  ========
synthesized                           30,809    15,710
removed or restructured               -1,602    -1,473
kept from synthesis                   29,207    14,237
clock tree                             1,025       788
hold buffers                             529     1,325
port buffers                             266       289
band crossing and fence buffers            0       333
repair buffers and remapped gates      4,369     5,266
tie cells                                644         0
antenna diodes                             2     1,138
placed cells                          36,042    23,376
placed cell area (um²)               672,339   458,201
fill cells, not counted               65,867   179,729
=================================  =========  ========

The partition places 5,233 more cells than it synthesizes. Repair takes out all
981 buffers of synthesis, 418 inverters and 203 gates that it restructures, and
adds 4,369 buffers, inverters and remapped gates, 2,767 cells net. The clock
tree (1,025 cells, the three SRAM clock taps among them) and 529 hold buffers
make up most of the rest. The layout also gives every constant pin a tie cell of
its own, 644 beside the two of synthesis. The top places 7,666 more cells than it
synthesizes. Repair adds 3,793 net of the 1,473 buffers and inverters it takes
out, and hold buffers (1,325) and the diodes that the flow places at every
partition pin (1,136) make up most of the remaining 3,873.

Over both levels the block has 4 x 36,042 + 23,376 = 167,544 placed cells,
and 4 x 29,826 + 14,239 = 133,543 logic cells in synthesis. The fill adds
4 x 65,867 + 179,729 = 443,197 cells that neither figure counts.

Release 1.1
-----------

The tables and counts above are release 1.0's. Release 1.1 adds 28 flops to each
partition, 112 in the four, removes none and leaves the top's logic as it is:

=======================  =======================  ===========================  =====
Unit                     Register                 Clock                        Flops
=======================  =======================  ===========================  =====
port logic               ``cfg_wdata_q[23:16]``   ``core_clk``, free               8
control                  ``detect[23:16]``        ``core_clk``, free               8
detector                 ``since_pass[7:0]``      gated datapath clock             8
reconstruction, refill   ``slot_erased[3:0]``     gated reconstruction clock       4
Total                                                                             28
=======================  =======================  ===========================  =====

``detect[23:16]`` holds ``DETECT.hang``, ``since_pass`` is the count ``a`` of
the hang rule and ``slot_erased`` holds one erased flag per spectrum slot. No
register of 1.0 read ``cfg_wdata[23:16]``, so 1.0's layout has no port
registers behind those pins. The logic around the new flops is small: the
compare of ``a`` with ``hang`` and the count's increment in the detector, the
flag update in the refill and the select of ``rel`` in the equalizer.

Synthesis of the patched RTL gives 31,043 cells, 234 more than 1.0's. The
ECO reuses every old net whose function survives, adds 192 cells to the
partition's layout and sweeps 25, so a partition has 36,209 placed cells and
the block 168,212 (run record *Partition ECO for release 1.1*).


``FFT_WIDTH``
=============

``FFT_WIDTH`` sets the word width inside the engine and the reconstruction,
while the engine time stays 448 cycles a symbol. It was planned at 14 and could
be set from 12 to 16 at the first synthesis to come nearest the planned size.
No width came near the 17,000 cells of the first plan. At that synthesis the
partition came to 30,244 cells at 12, 32,372 at 14 and 34,704 at 16 (run record
*Transform width at the first synthesis*), so each two bits add about 2,200
cells, mostly in the engine's delay lines (126 flops a bit), the rotators'
products and the equalizer's ``X*G`` products. At 16 the partition would
exceed its cap.

The width is set to 12, the lowest accepted value, in ``pbl_stream``, and a
hardened partition takes no parameter from the top. The engine, the
reconstruction and the reference model still accept 12 to 16, but any other
width changes the RTL and with it the frozen outlines.
