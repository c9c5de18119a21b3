fsync specification
===================

fsync is the PL header frame synchronizer of one carrier channel of our DVB-S2X
demodulator. Timing recovery hands it two symbols per clock on the west edge.
fsync finds every PL frame start, decodes the PLS code into MODCOD and type,
estimates the carrier phase over the header and the pilot blocks, and passes
every symbol to the demapper on the east edge after a fixed delay, derotated and
marked with frame and pilot flags. A control network reaches its registers
through a packet stream on the south edge. The block is flat, runs at 1.0 GHz in
ASAP7 and holds 16 SRAM macros and about 50,000 standard cells.

The ports, registers and packet formats are given in the interface
specification. This document fixes the numbers that the RTL, the reference
model (``model/``) and the testbench share. Where it gives an arithmetic rule,
the rule is bit-exact: the model implements it literally and the RTL must match
the model on every output on every clock.

Background for the frame format is in *Demodulation Techniques for ACM/VCM of
DVB-S2 Receivers*, section II.2 (PL frame, SOF, PLS code, pilots) and section
IV.1 and IV.2 (differential post-detection integration, PLS decoding). The
frequency estimator follows the autocorrelation method of *Carrier Frequency
Synchronizer for a Modified ATSC System*, section III.2.

Conventions
-----------

Clock ``n`` means the n-th rising edge of ``clk``. The input register captures
the ports at every edge. A clock whose captured ``in_valid`` is 1 is a valid
clock. The symbol stream is the sequence of captured valid symbols, lane 0 before
lane 1, so stream index ``s`` is even in lane 0 and odd in lane 1. Positions in a
PL frame count stream symbols from the frame's first symbol (position 0), so they
skip the gaps of ``in_valid``. Every PL frame length is even, so a frame keeps the
lane it started in, and a frame that starts in lane 1 has all its even positions
in lane 1.

``>>>`` is an arithmetic right shift (floor). ``wrap24(x)`` is ``x`` taken modulo
2^24 and read as a signed 24-bit number. Phases are fractions of a turn: 16-bit
phases have 65,536 steps per turn and 24-bit phases 2^24. Frequencies are in
turns per symbol, 24-bit signed, 2^24 steps per turn.

Frame format
------------

A PL frame starts with a 90-symbol header: the 26-symbol SOF (0x18D2E82, first
bit the MSB) and the 64-symbol PLS code. Header bit ``y_k`` (k = 0..89) is sent as
the pi/2-BPSK symbol ``(1 - 2 y_k) (1 + j) / sqrt(2)`` for even ``k`` and
``(1 - 2 y_k) (-1 + j) / sqrt(2)`` for odd ``k``. In a DVB-S2X header (b0 = 1
below) the 64 PLS code symbols are turned by a quarter turn against the SOF,
that is multiplied by ``j``.

The PLS code carries eight bits. b0 selects the DVB-S2X MODCODs, b1 to b5 are
the MODCOD (b1 the MSB), b6 is the frame-size bit of TYPE (1 for short frames)
and b7 the pilot bit of TYPE. b0 is sent only by the quarter turn, so a
DVB-S2X header with b1 to b7 equal to those of a DVB-S2 one differs from it
only in the phase of its PLS code. As an example, QPSK 13/45 of DVB-S2X is
PLS code 132, with b0 = 1, MODCOD 1 and TYPE 0, while DVB-S2 QPSK 1/4 is
b0 = 0, MODCOD 1 and TYPE 0. For DVB-S2X, b6 is simply the next bit of the
code and the length table below gives the frame length of every code.
b1 to b6 are encoded by the first-order Reed-Muller code (32,6) into
``c_i = b6 xor (b1 i0 xor b2 i1 xor b3 i2 xor b4 i3 xor b5 i4)``, i = 0..31, where
``i0`` is the least significant bit of ``i``. The 64 code bits are
``y_2i = c_i`` and ``y_2i+1 = c_i xor b7``. They are scrambled by exclusive-or with
the 64-bit sequence 0x719D83C953422DFA (first bit the MSB) and sent at header
positions 26 to 89.

The frame body is ``S`` slots of 90 symbols. A frame with pilots has a pilot
block of 36 symbols after every 16 slots, except after the last one, so it holds
``P = floor((S - 1) / 16)`` blocks. Pilot block ``j`` (j = 1..P) starts at position
``90 + 1476 j - 36``. The frame length is ``90 + 90 S + 36 P`` with pilots and
``90 + 90 S`` without. Pilot symbols are ``(1 + j) / sqrt(2)`` before scrambling.
A dummy frame has MODCOD 0 and never pilots, whatever its TYPE says. It has 36
slots, so its two length table entries (0 and 1) must hold 36.
Only the DVB-S2 code with MODCOD 0 (b0 = 0) is a dummy frame. A DVB-S2X code
whose MODCOD bits are 0 takes its length from its entry and has pilots when
its TYPE says so.

Every symbol after the header, pilots included, is multiplied by ``j^R(i)``, where
``i`` is the position minus 90. ``R(i) = 2 z((i + 131072) mod 262143) + z(i)`` with
``z(i) = x(i + n) xor y(i)``, and ``x`` and ``y`` the m-sequences
``x(i+18) = x(i+7) xor x(i)`` and ``y(i+18) = y(i+10) xor y(i+7) xor y(i+5) xor y(i)``
started from ``x(0) = 1, x(1..17) = 0`` and ``y(0..17) = 1``. Rather than a code
number ``n``, the control network programs two 18-bit states, the register
SCRAMBLE_X0 holding x(n) to x(n+17) (bit k is x(n+k)) and SCRAMBLE_X1 holding
x(n+131072) to x(n+131089). The y states are constants: Y0 = 0x3FFFF and
Y1 = 0x2FAA8 (y after 131,072 steps). For code 0 the two x states are 0x00001 and
0x01008, which are the reset values. A generator state steps as
``state = (state >> 1) | (feedback << 17)``.

Latency and the delay buffer
----------------------------

The latency from the ports to the output ports is

    L = 1 (input register) + w (write pipeline) + D (buffer) + 1 (read register)
    + p (derotator) + 1 (output register)

with w = 2, D = 2,047 and p = 12, so L = 2,064 clocks, within the 2,072 that the
requirements allow. A symbol captured at clock ``n`` is at the output ports right
after clock ``n + 2064``, whatever the symbol rate, because the buffer writes one
word per lane at every clock, valid or not.

The write pipeline is two registers. The first decides the frame and pilot flags
of both lanes from the flywheel. The second is the macro input register (address,
data, enable, write enable) placed next to the macro pins. A word is written into
its SRAM at clock ``m = n + 3`` at address ``A = m mod 2048``. Its bank is ``A[2:0]``
and its row ``A[10:3]``, so each lane uses eight fakeram7_256x32 macros. The read
address at clock ``m`` is ``(m - 2047) mod 2048 = (m + 1) mod 2048``, the oldest
word. Because 2,047 is 7 modulo 8, a bank is never read and written at the same
clock. A read leaves the macro, passes the eight-way bank select and lands in the
read register at clock ``m + 2048``. Banks that are neither read nor written have
their enable low.

A buffer word is 32 bits:

===========  =====================================
Bits         Content
===========  =====================================
11:0         I, 12-bit two's complement
23:12        Q, 12-bit two's complement
24           valid
25           frame flag (first symbol of a frame)
26           pilot flag (pilot symbol)
31:27        zero
===========  =====================================

Our own simulations use a wrapper model whose write replaces the word. The kit's
model ORs new data into the old word.

Correlator
----------

The correlator works on symbols quantized to 8 bits, ``a = I >>> 4`` and
``b = Q >>> 4``. Stream symbols before the first captured one after a core reset
are taken as zero.

For each span ``n`` (1 to SPANS) and each stream index ``k`` it forms the
differential product ``z_n(k) = r(k) conj(r(k - n))``:
``re = a_k a_k-n + b_k b_k-n`` and ``im = b_k a_k-n - a_k b_k-n``, both kept as
``re >>> 7`` and ``im >>> 7`` (10 bits). The SOF pattern for span ``n`` is
``d_n(k) = s_k conj(s_k-n)`` for k = n..25, where ``s_k`` is the SOF symbol without
the 1/sqrt(2). It is +1 or -1 for even ``n``. For odd ``n`` it is ``+j`` or ``-j``
times ``(1 - 2 y_k)(1 - 2 y_k-n)``, with ``+j`` for odd ``k`` and ``-j`` for even ``k``.

For every hypothesis ``u`` (the stream index of a candidate first SOF symbol),
the span correlations and the pair correlation are

    C_n(u) = sum over k = n..25 of z_n(u + k) conj(d_n(k))

    P(u) = sum over i = 0..31 of z_1(u + 27 + 2i) q_i (-j)

with ``q_i = 1 - 2 (e_2i xor e_2i+1)`` and ``e`` the PLS scrambling bits. ``P`` does
not depend on b7 except in sign, so its magnitude tests the pair structure of
the PLS code. Both sums are 16-bit. The magnitude used throughout is
``mag(x, y) = max(|x|, |y|) + (min(|x|, |y|) >> 1)``, and the metric is

    M(u) = mag(C_1(u)) + ... + mag(C_SPANS(u)) + mag(P(u))

SPANS is 1 (see the cell count section).

The metric is compared with the power ``E`` of the hypothesis's own symbols.
At every valid clock the span-1 products of the two symbols that entered give
the power term ``e``, the sum of ``|re| + |im|`` of both. At the valid clock
``v`` whose lane-0 symbol has stream index ``s``, the 45 valid clocks ``v - 44``
to ``v`` hold the products ``z_1(s - 88)`` to ``z_1(s + 1)``. These are
``z_1(u)`` to ``z_1(u + 89)`` for the lane-0 hypothesis ``u = s - 88`` and
``z_1(u + 1)`` to ``z_1(u + 90)`` for the lane-1 hypothesis ``u = s - 89``. We
split them into thirds of 15 valid clocks and sum ``e`` over each, ``S_1`` over
clocks ``v - 44`` to ``v - 30``, ``S_2`` over ``v - 29`` to ``v - 15`` and ``S_3``
over ``v - 14`` to ``v``. Valid clocks before the first one after a core reset
add nothing. Then

    E = 17 max(S_1, S_2, S_3)

and ``u`` passes the threshold when ``1024 M(u) > T E``, with ``T`` the 8-bit
register THRESHOLD (default 72). For steady power the three thirds are about
equal, so ``E`` is close to 255 times the mean of ``e``, and ``T`` keeps the
scale that a running average over 256 valid clocks would give it.

The largest third matters when the input power changes within a hypothesis. A
hypothesis that starts in silence or in weaker noise before a carrier has its
power in its last symbols, and its metric then comes from a few products only.
Compared with the sum of all 45 clocks scaled by 256 / 45, a single product
after zeros would give ``1024 M / E`` of up to 180. With SPANS = 1 the metric
never exceeds the sum of ``e`` over the products it holds, because ``mag`` of a
product is at most its ``e``. Any hypothesis whose power lies within one third
therefore stays at or below 1024 / 17, about 60, which is below the default
threshold. The same holds for the end of a carrier.

With unit-power symbols (amplitude 724 on each axis) and SPANS = 1, a true
header gives ``1024 M / E`` of 84 to 114 from Es/N0 12 dB up to no noise. Data
positions give about 18 on average and at most 59, and complex Gaussian noise
at the carrier's power about 18 and at most 53, so the default sits between the
two. These figures come from the reference model on 60 short frames of random
MODCOD (370,000 data positions) and on 400,000 noise positions. With SPANS = 2
headers give 119 to 162 and data or noise at most 80, and with SPANS = 3
headers give 152 to 208 and data or noise at most 102. THRESHOLD must therefore
be programmed for SPANS other than 1, to about 100 for 2 and 125 for 3.

At each valid clock whose lane-0 symbol has stream index ``s``, two hypotheses
are complete: ``s - 89`` (a frame in lane 1) and ``s - 88`` (a frame in lane 0).
Both are compared with the same ``E``. The peak tracker takes the larger, lane 0
on a tie, and keeps the best one seen. When ``1024 m > T E`` and either nothing is held or ``m`` is
larger than the held metric, the new one is held with an age of zero.
Otherwise, when something is held, the age counts valid clocks, and when it
is ``W`` or more the held hypothesis is given to the flywheel as a candidate and
dropped. ``W`` is the register WINDOW (1 to 15, default 8, 0 read as 1). The
tracker keeps ``C_1`` and ``P`` of the held hypothesis for the decoder.

The metric of hypothesis ``u`` and its ``C_1`` and ``P`` must leave the correlator
at most 16 clocks after symbol ``u + 89`` is captured. Each new product feeds
every partial sum of both lanes, so the products are registered and fanned out
through a buffer stage before the adders.

Capture line and header decoder
-------------------------------

The capture line holds the latest 160 stream symbols (80 clocks of two) in the
8-bit form, shifting at every valid clock. When the decoder starts on a header,
the line freezes until the decoder and the estimator have read it, and symbols
that arrive meanwhile are not captured. For a predicted header the line freezes
in the clock in which its last symbol (position 89) enters. For a candidate it
freezes when the candidate reaches the flywheel. The W of at most 15 valid
clocks and the correlator latency of at most 16 clocks keep a candidate's header
inside the line.

The decoder gets the header's 90 symbols ``h_k = (a_k, b_k)`` and ``C_1`` and ``P``
of its hypothesis, and for a predicted header the tracked frequency ``F`` of the
estimator. It works in these steps:

1. Pilot bit: ``b7 = 1`` when ``Re(P) Re(C_1) + Im(P) Im(C_1) < 0``.
2. Frequency, a 16-bit phase (turns per symbol). A predicted header takes the
   tracked frequency, ``theta = F[23:8]``, with ``F`` as the estimator left it
   after every block before this header. A header found by the correlator
   takes ``theta = angle(C_1 + P)`` for b7 = 0 and ``angle(C_1 - P)`` for
   b7 = 1.
3. SOF phase: with ``psi_k = (theta k) mod 65536`` and ``(c, s)`` from the sine
   table at ``psi_k[15:6]``, ``g_k = ((a c + b s) >>> 8, (b c - a s) >>> 8)``
   removes the frequency. ``Phi = sum over k = 0..25 of (1 - 2 y_k) u_k`` with
   ``u_k = (gr + gi, gi - gr)`` for even ``k`` and ``(gi - gr, -(gr + gi))`` for odd
   ``k``, and ``phi0 = angle(Phi)``.
4. Soft bits on two axes: ``g'_k`` as in step 3 with
   ``psi_k = (theta k + phi0) mod 65536`` for k = 26..89. On the SOF's axis
   (``x = 0``) ``soft_k = gr + gi`` for even ``k`` and ``gi - gr`` for odd ``k``. On
   the turned axis (``x = 1``) ``soft_k = gi - gr`` for even ``k`` and
   ``-(gr + gi)`` for odd ``k``. Each is descrambled as
   ``d_m = soft_26+m (1 - 2 e_m)``.
5. Pair combining on each axis: ``c_i = d_2i + d_2i+1`` for b7 = 0 and
   ``d_2i - d_2i+1`` for b7 = 1.
6. FHT on each axis: ``F_v = sum over i of c_i (-1)^popcount(v and i)``,
   v = 0..31. The winner ``(x*, v*)`` is the first with the largest ``|F_v|``,
   taking axis 0 before axis 1 and ``v`` in rising order. ``b0 = x*``, and
   ``b6 = 1`` when ``F_v* < 0``.
7. MODCOD is ``v*`` with its five bits reversed (``v*`` bit 0 is b1, the MSB),
   extended by b0 as its bit 5, and TYPE is ``{b6, b7}``.

The differential estimate of a found header comes from 57 terms, so acquisition
needs a high Es/N0 (see the operating limits). Once a prediction is held, the
tracked frequency comes from every header and pilot block since the chain
restarted and leaves a far smaller error over the 77 symbols between the SOF's
centre and the end of the PLS code. The carrier phase always comes from the
coherent SOF sum of step 3, so a carrier at any phase decodes.

``angle(X, Y)`` is the CORDIC below on the sign-extended 24-bit inputs. The sine
table has 1,024 entries, ``c = round(2047 cos(2 pi t / 1024))`` and
``s = round(2047 sin(2 pi t / 1024))``, rounding half away from zero.

CORDIC
------

``angle`` gives a 16-bit phase from a 24-bit pair (X, Y). When ``X < 0`` the pair
is negated and the angle starts at 32,768, else at 0. Then for i = 0..15, with
``X`` and ``Y`` 27 bits wide and both updated from their old values: if
``Y >= 0``, ``X = X + (Y >>> i)``, ``Y = Y - (X >>> i)`` and the angle grows by
``A_i``, else ``X = X - (Y >>> i)``, ``Y = Y + (X >>> i)`` and the angle falls by
``A_i``. The result is the angle modulo 65,536. ``A_i = round(atan(2^-i) 65536 /
(2 pi))``: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Flywheel
--------

The flywheel turns a decoded b0, MODCOD and frame-size bit into a slot count
``S`` through the 128-entry length table (index ``64 b0 + 2 MODCOD + b6``). Entries
0 to 63 reset to the DVB-S2 values of the table below and entries 64 to 127,
the DVB-S2X codes, reset to zero. The control network loads the lengths of the
DVB-S2X codes that a carrier uses. An entry of zero is unloaded. VL-SNR headers
and super-frames are outside this design.

==========  ============  ===========
MODCOD      normal ``S``  short ``S``
==========  ============  ===========
0 (dummy)   36            36
1 to 11     360           90
12 to 17    240           60
18 to 23    180           45
24 to 28    144           36
29 to 31    0             0
==========  ============  ===========

The flywheel is searching or locked, and it may hold a prediction.

* Without a prediction, a candidate ``u`` from the correlator starts a decode if
  it lies at least 1,024 stream symbols after the start ``u_last`` of the last
  header decoded, and is dropped otherwise. The distance is counted in full
  however long ago that decode was, so a carrier that returns after an outage
  of any length is taken from its first headers. The RTL keeps 24-bit stream
  indices and sets a flag once a symbol 2^23 or more past ``u_last`` is
  reported, which passes every candidate until the next decode starts.
  ``u_last`` is set when a decode starts and resets to 0, so candidates in the
  first 1,024 symbols after a core reset are dropped too.
  Every PL frame is longer than that, and the rule keeps the choice of candidates
  independent of the decoder's pipeline, which must be idle again by then. When
  the decode ends with a loaded length, the header is a found header. Its frame
  is handed on like a predicted one, as below, and the next frame start is
  predicted at stream index ``u`` plus the frame length. An unloaded entry leaves
  the flywheel without a prediction.
* With a prediction, candidates are ignored. At the predicted start the flywheel
  writes the frame flag with the symbol, and the header at that position is
  decoded. The header is a hit when its metric passes the threshold and a miss
  otherwise. Its decoded length gives the next prediction.
* Searching, ``lock_count`` hits in a row declare lock. A miss while searching
  drops the prediction.
* Locked, a hit clears the miss count and a miss counts. ``unlock_count`` misses
  in a row drop lock and the prediction and flush both queues.
* A header whose length entry is unloaded counts as a miss and also drops the
  prediction, since no next start can be predicted. While locked, lock is kept
  until the miss count reaches ``unlock_count``. Without a prediction the
  flywheel takes candidates as above, so the next header that the correlator
  finds replaces the prediction. A found header changes neither count. Until a
  header is found, STATUS shows lock without a prediction, with the miss count
  kept and the hit count at 0.
* Locked without a prediction, a miss also counts at every symbol pair that
  holds stream index ``u_last + k 2^16`` (k = 1, 2 and so on). When the count
  reaches ``unlock_count`` lock is dropped. Nothing is flushed, since every
  frame handed on has left the buffer by then. 2^16 symbols are more than the
  longest PL frame (511 slots with pilots, 47,196 symbols), so lock lasts at
  most ``unlock_count`` frame times without a header whether or not a
  prediction is held. These misses do not count in MISSES.

For example, a locked carrier changes MODCOD with every frame and frame B's
header is corrupted into an unloaded entry. B counts as a miss and its flag
leaves without a descriptor. The correlator finds C's header about 45 clocks
after C's first symbol was written, C is handed on as a found frame, and the
prediction of D comes from C's length.

``lock_count`` and ``unlock_count`` come from register LOCK (defaults 2 and 3, 0
read as 1). Once a predicted or found header is decoded with a loaded length, a
descriptor (b0, MODCOD, TYPE, whether it was found, the write address and lane
of its first symbol, and the write address of its last symbol) is pushed into
the descriptor queue, which holds four, and the header's estimate into the
estimate queue. The flywheel writes the pilot flags with its frame's pilot
symbols. A found frame's first symbol was written before its header was found,
so it carries no frame flag in the buffer. The derotator marks it from its
descriptor instead, and the RTL must end a found header's decode before the
frame's first pilot symbol is written. A header that drops the prediction pushes
neither its descriptor nor its estimate, so its flag leaves as a frame without a
descriptor, and the pilot flags of its frame are not written.
Nor is anything pushed for a predicted header whose last symbol was written more
than 1,664 clocks after its first (counted in clocks, not by address), because
its readiness test below could never pass and the entry would block the queue.
A found header is pushed only if its last symbol was captured at most 1,024
clocks after its first, and its candidate was given at most 640 clocks after
that, counted from the capture of the header's last symbol to the capture of
the symbol pair whose valid clock gives the candidate. The decoder and the
estimator push both entries within 384 clocks of the write of that pair, so
1,024 - 384 = 640 keeps both within the ``R`` of a found header, however long
``in_valid`` stays low inside or after the header. Such a late header still
gives the next prediction and feeds the tracked frequency, and the pilot flags
and pilot estimates of its frame are written as for any other frame. The pilot
blocks of a found frame use the scrambling states in force when its candidate
is taken.

Settings that shape frame timing (THRESHOLD, WINDOW, LOCK, SCRAMBLE_X0 and
SCRAMBLE_X1) take effect at the next frame flag that the flywheel writes, or at
once while it holds no prediction. A length table entry is read when a decode
ends, so a write takes effect for the next header decoded after it lands.

Frequency and phase estimator
-----------------------------

The estimator works on the blocks of the frames that are handed on: the header of
every predicted or found frame and its flagged pilot blocks. Each gets an entry in the estimate queue, which holds
eight. For each block it removes the known modulation, ``x_k = r_k conj(s_k)``
scaled by sqrt(2), which in the 8-bit form is ``x = (a + b, b - a)`` turned by the
known symbol's quarter turns and sign. Pilot symbols use ``R(i)`` from the
programmed scrambling states. The header uses the SOF and the PLS code rebuilt
from the decoded bits. In full, with ``(a, b)`` the 8-bit symbol and
``v = (a + b, b - a)``, a header symbol gives ``x_k = (1 - 2 y_k) v (-j)^(k mod 2)``,
turned further by ``-j`` for the PLS code symbols (k = 26..89) of a header with
b0 = 1, and a pilot symbol ``x = v (-j)^R(i)``.

* Phase of a block: ``phi_b = angle(sum of x_k)`` over the block.
* Frequency of a header: ``Q = sum over k = 1..89 of x_k conj(W_k)`` where ``W_k``
  is the sum of the up to 31 previous ``x``, so that ``Q`` is the sum of the
  autocorrelations at lags 1 to 31. With ``t = angle(Q >>> 9)`` read as signed,
  ``f_b = (t 4393) >>> 8`` in the 24-bit frequency format. The factor 4,393 is
  65,536 over the count-weighted mean lag 14.92 of the header's lags. It gives
  ``|f| < 0.033`` turn per symbol before the angle wraps.

The tracked frequency ``F`` is filtered across blocks and frames. The block's
anchor is its centre, position ``start + (N - 1) / 2`` with ``N`` its length, and
``Delta`` is the distance between the anchors of consecutive blocks (1,503 from a
header to its first pilot block, 1,476 between pilot blocks).

* At the first block after a chain restart (core reset or any loss of the
  prediction), ``F = f_b``.
* When ``Delta`` is at most 2,047, ``delta = wrap24(phi_b << 8 - phi_prev << 8 -
  F Delta)``, ``q = delta / Delta`` (truncated towards zero),
  ``slope_prev = F + q`` and then ``F = F + (q >>> 2)``. The branch nearest the
  tracked frequency is taken because ``F Delta`` is removed before the wrap.
* Otherwise (a header after a frame without pilots) ``F = F + ((f_b - F) >>> 2)``.

Each entry holds the block's write addresses (first and last symbol, and the
lane) and the values the derotator needs, all 24-bit and with ``F`` after this
block's update:

* ``block_phase = phi_b << 8 - ((F (N - 1)) >>> 1)`` and ``block_slope = F``
  for the block's own symbols,
* ``data_phase = phi_b << 8 + ((F (N + 1)) >>> 1)`` for the symbols after it when
  they are extrapolated,
* and, when the previous block is a pilot block or the header of a frame with
  pilots and ``Delta`` is at most 2,047, ``prev_slope = slope_prev`` and
  ``prev_phase = phi_prev << 8 + ((slope_prev (N_prev + 1)) >>> 1)`` for the
  symbols between the previous block and this one.

The tracked frequency ``F`` is reported in register FREQ for the demodulator's
carrier loop.

Derotator
---------

The derotator follows the flags of the words it reads. A frame starts at a word
with the frame flag, or at a word whose write address and lane match the front
descriptor when that descriptor is of a found header and passes its readiness
test below. Either starts the header block of 90 symbols and sets the frame
bit of its lane in ``out_frame``. A pilot flag after a symbol without one starts
a pilot block. At the start of a block it pops the front entry of the estimate
queue if its first-symbol address and lane match the word, and uses
``block_phase`` and ``block_slope`` for the block's symbols. At the first symbol
after the block it decides how the symbols up to the next block are turned:

* They are interpolated with ``prev_phase`` and ``prev_slope`` of the next block's
  entry when that entry is at the front of the queue, has ``prev_slope``, and its
  last symbol was written at least ``R`` clocks before this symbol is read:
  ``(A_last - A_here) mod 2048 <= 2048 - R``, with ``R = 128`` for a pilot block
  and ``R = 384`` for a header.
* Otherwise they are extrapolated with the current block's ``data_phase`` and
  ``block_slope``. After a block without an entry they keep the running phase
  and slope. Frames without pilots, dummy frames among them, are always
  extrapolated from their header.

Within a run, each valid symbol takes the running phase and then advances it by
the slope, lane 0 before lane 1. Invalid words leave the phase as it is. A block
start whose entry does not match, or whose block fails its own readiness test
(``R = 384`` for a predicted header, ``R = 1024`` for a found header,
``R = 128`` for a pilot block, taken from the block's first symbol), keeps the
running phase and slope and counts in EST_ERRORS. After a core reset the phase and slope are zero.

A symbol is turned by ``t = phase[23:14]`` with ``(c, s)`` from the sine table:
``out_i = (I c + Q s + 1024) >>> 11`` and ``out_q = (Q c - I s + 1024) >>> 11``,
saturated to 12 bits. Output symbols are not descrambled.

At a frame flag the derotator also pops the descriptor queue if the front
descriptor's address and lane match and its header passes the same test with
``R = 384``. Otherwise the frame leaves with MODCOD 0 and TYPE 0 and counts in
TAG_ERRORS. A found header's descriptor is popped at the word that it marks,
with ``R = 1024``. A found frame never counts in TAG_ERRORS, and its header block
counts in EST_ERRORS like any other block start whose entry does not match or
is not ready. ``out_modcod`` carries b0 in bit 5 and the MODCOD in bits 4 to 0. ``out_modcod`` and ``out_type`` describe lane 0's frame. They change
with the first valid lane-0 symbol of the new frame, which for a frame that
starts in lane 1 is one valid clock after the frame flag.
``out_i*`` and ``out_q*`` are zero while ``out_valid`` is 0.

The RTL must push every entry and descriptor before the derotator's test can
first pass, that is within ``R`` clocks of the block's last write, with the
``R`` of its kind. An assertion in the derotator checks it.

Operating limits
----------------

The buffer holds 2,047 clocks. At two symbols per clock it covers 4,094
symbols, more than two pilot intervals and the estimation time. At lower rates
it covers fewer symbols. The first symbol after a pilot block waits for the end
of the next one, 1,476 symbols later, and the symbol after the last pilot block
waits for the next header, up to 1,530 symbols later. Interpolation is
therefore complete only at 1,530 / (2,048 - 384) = 0.92 symbols per clock and
above. Between 0.77 and 0.92 the stretch before the next header may be
extrapolated, and below 0.77 every stretch is. This follows from the latency
cap, and no arrangement of the buffer avoids it. The header's descriptor and
estimate must be ready when its first symbol leaves, so the lowest supported
rate is 89 / (2,048 - 384) = 0.054 symbols per clock (54 MBd at 1 GHz). Below it
every frame leaves with MODCOD 0. A found header is handed on only when written
within 1,024 clocks, so below 0.087 symbols per clock the frame found on
acquisition leaves without a descriptor.

Accepted carrier frequency offsets, as fractions of the symbol rate:

=======================  ===========  ===============================
Function                 Offset       Limited by
=======================  ===========  ===============================
Detection                any          differential products
Decoding                 +/-0.01      header phase sum over 90 symbols
Tracking                 +/-0.01      header phase sum over 90 symbols
=======================  ===========  ===============================

At 2 GBd, 0.01 is 20 MHz. The block phase is the angle of a plain sum, with no
frequency removed, so it turns by half a turn once the offset passes 1/90 of
the symbol rate over a header (1/36 over a pilot block). The demodulator's
carrier loop, fed from FREQ, keeps the offset at fsync well inside this.

A header found by the correlator is derotated by ``theta``, an estimate from
57 differential terms, so acquisition needs a high Es/N0. In the reference
model's runs of the previous decoder, which used this estimate for every header,
11% of headers decoded to a wrong MODCOD or TYPE at 16 dB, 1.3% at 20 dB and
none of 300 at 25 dB (with no frequency offset). A wrong decode costs one
acquisition attempt, since its prediction then misses. Once a prediction is
held, headers are derotated by the tracked frequency. Trial frequencies around
the acquisition estimate, which would lower the acquisition threshold, are not
built. Once tracking, the pilot phases follow drift as long
as the frequency moves less than 1/(2 Delta) turn per symbol between blocks.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer of DFFASRHQNx1 flops, which stay out of the
scan chains. In the control domain every other flop resets synchronously from
the synchronizer's output, or not at all. In the core domain the synchronizer's
output is registered once more for each unit (top level, correlator, decoder,
flywheel, estimator, delay buffer, derotator and the core side of the
configuration unit), and each unit's flops reset synchronously from its own
copy. The copies sit among their unit's registers, so no net has to carry the
release across the block within one clock, and they are scanned like any other
flop. Every core output and the two control handshakes (``cmd_ready``,
``rsp_valid``) are gated by their domain's synchronizer output, so they fall
with the reset pin and not one edge later. A clock gate opens while its domain
is in reset, so gated flops see the reset too.

Core reset alone. Let ``f`` be the first clock after ``rst_n`` falls and ``e``
the first clock after it rises (``e = f`` for a pulse between two edges). The
units still run at clock ``f`` and take their defaults at every clock from
``f + 1`` to ``e + 2``. The defaults are the register file's reset values, a
flywheel that is searching with no prediction, empty queues, a restarted
estimator chain, a derotator phase and slope of zero and cleared counters. Every
unit leaves reset at clock ``e + 3``, which is the first clock whose inputs are
captured. What the units capture or write at clock ``f`` never reaches the
outputs. The SRAM words are never cleared, so the delay buffer's fill counter
holds the outputs at zero until the first word written after the reset reaches
the read register, and the pair captured at clock ``e + 3`` is the first to
leave. For example, with ``rst_n`` low at clocks 100 and 101:

===========  ====================================================
Clock        Core
===========  ====================================================
before 100   every output falls with ``rst_n``
100          the units run as usual (``f``)
101 to 104   the units take their defaults (``e`` is 102)
105          the first clock whose inputs are captured
2,169        the pair captured at clock 105 leaves
===========  ====================================================

The configuration unit clears a core-active flag while the core is in reset and
sets it at the first clock from ``e + 3`` on at which the register request is
seen low. The control side reads the flag through a two-stage synchronizer on
``ctrl_clk``, and the parser answers a command with status 4, without raising a
request, when the flag was clear at the edge that took the command's last word.
Otherwise the parser raises the request, and the core answers every request it
sees once, with the acknowledge and a served bit. The core carries out an access
only while the flag is set, so a request from before the reset is refused. It
also refuses an access after the first of a command when the core has been in
reset since the access before it, because the reset has cleared the earlier
writes. The reset clears a write carried out at clock ``f`` and overrides one at
``f + 1``, so the answer of either is turned into a refusal. The parser replies with status 0
when every access was served and with status 4 at the first refusal, so the
status always tells what the core did. The request synchronizer, the
acknowledge and the service pipeline between them have no reset and settle from
the request line, so that a request is answered even while ``rst_n`` is held
low. The interface specification gives the resulting port timing.

Control reset alone. While ``ctrl_rst_n`` is low, ``cmd_ready`` and ``rsp_valid``
are 0. The parser, the reply logic and the control side of the domain crossing
return to idle, and a command in progress gets no reply. The register file is in
the core domain, so no setting changes. From the first control clock out of
reset the parser takes the first word it accepts as the header of a new
packet. The control network's ends of both streams must be reset with
``ctrl_rst_n``, so no part of an older packet reaches the parser after the
reset. A write whose access already crossed to the core domain takes effect.

Clocks and test
---------------

``clk`` runs at 1.0 GHz and ``ctrl_clk`` at 400 MHz, asynchronous to it. Register
accesses cross one at a time through a request and acknowledge handshake with
two-stage synchronizers, with the address and data held stable. In scan shift
both clock ports carry 100 MHz, ``scan_en`` is 1 and every clock gate is open
through its test enable. The 16 chains never mix the two domains: chains 0 to
14 hold the 17,832 clk flops (1,188 or 1,189 each) and chain 15 the 232
ctrl_clk flops. They are stitched by location after global placement, and no
chain ends on a synchronizer's first stage. Each chain starts and ends on a
flop without a clock gate whose clock arrives near the mean of its clock's
port registers, so that the scan ports meet the same port skew as the data
ports. The four reset synchronizer flops
stay out of the chains. ASAP7's scan flops have only an inverted output, so a
chain inverts at every flop it passes.

Cell count
----------

SPANS sets the number of differential spans and moves the cell count most. It is
set once, against the cell count after placement, to the value that comes nearest
50,000, and then held. The counts for each value tried are in the run records.

Floorplan
---------

The outline is a rectangle three units wide for two high, sized so that
standard cells, taps and macros fill 48% of the core at the floorplan. The
macros sit in the east half, lane 0 along the north edge and lane 1 along the
south edge, flush with the core edge, each bank four mirrored pairs whose pin
edges face a shared channel. The derotator and the output registers sit between
the banks against the east edge. The correlator takes the west half beside the
input pins, with the decoder and flywheel next to it and the configuration unit
in the south-west corner near the control pins.

Derived sizes
-------------

The floorplan stage measures the scanned netlist and sizes the core from it.
For SPANS = 1 and the RTL of run place-6 that is 13,477 um2 of standard cells,
about 266 um2 of taps and 5,618 um2 of macros, 19,361 um2 in all. At 48% the
core needs 40,335 um2, which at 3:2 is 246.0 x 164.0 um. Rounded to a height
that is a multiple of 2.16 um and a width that is a multiple of 0.432 um (which
keeps rows, sites and the M4 to M6 tracks on one grid), the core is
246.24 x 164.16 um and the die 247.97 x 168.48 um. The outline is fixed at RTL
freeze from these figures.

The macros are 8.36 x 42 um with every pin on one long edge. Each bank is a row
of eight along its core edge, alternately mirrored, so banks 0 and 1, 2 and 3,
4 and 5, 6 and 7 face each other across a channel and the pairs abut back to
back. The eight macros take 66.9 um, and the four channels share the rest of
the east half, 14.0 um each. A channel holds the address, enable and data
registers of its two macros (about 130 flops), the first level of the read
select and the hold buffers of every macro input, about a quarter of its area
at the planned density. Between the banks 80.2 um of height remain for the
derotator, the estimator and the output registers.

The M7 reservation is a band of M7 obstruction 3.968 um wide (62 tracks)
every 11.904 um, 21 bands across the die, so a third of the M7 tracks stay free for the chip's
buses and the M8 straps still reach M6 through the gaps at least every 12 um.
The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um (M5 every 2.16 um
over the banks), short M7 landings between the bands, and M8 (every 12 um)
and M9 (every 23.8 um) straps of 1.6 um, with the supply pins on M9.

