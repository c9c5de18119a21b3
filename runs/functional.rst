Functional defects after release 1.1
====================================

Five functional defects were found on the RTL of release 1.1 (13d4e23). Three
of them, R24, R26 and R27 of the design review, followed the specification as
written, so the specification and the reference model changed with the RTL.
All five changes went into one RTL, which was laid out once (run -14 below).
Each defect has a bench test that fails on the RTL of release 1.1 and passes
on the new one.

Register crossing status (R23)
------------------------------

A write whose last word was taken just after a short core reset began was
answered with status 4 and still landed. The parser raised the request on a
core-active sample from before the reset (the flag reaches ``ctrl_clk``
through two flops) and then gave up on a sample from during it, while the
core, already out of reset at ``e + 3``, had seen no request up at that clock
and served it. The fix makes the core's decision the status: the core's end
of the handshake has no reset, answers every request once with the
acknowledge and a served bit, refuses while the core-active flag is clear,
refuses a write at clocks ``f`` and ``f + 1`` (which the reset undoes), and
refuses the later registers of a command that a reset split. The parser
replies status 0 or 4 on that answer, one ``ctrl_clk`` cycle later than
before. Five flops were added.

A directed simulation outside the repository replayed the failing timing and
swept the reset's fall from 2.5 ns before the last word to just before it,
0.1 to 3 ns low, and a wider sweep of reads and writes up to 400 ns low:

==========================================  ======  ===========  ===========
Sweep                                       Cases   Old RTL      New RTL
==========================================  ======  ===========  ===========
The failing timing                          1       1 wrong      0
Fall in the last 2.5 ns, low 0.1 to 3 ns    1,500   885 wrong    0
Reads and writes, low 0.1 to 400 ns         11,736  782 wrong    0
==========================================  ======  ===========  ===========

Bench case ``reset_write`` checks each write's status together with a later
read of the same registers (reply sets in ``ctrl.txt``). On the old RTL 16
trials fail, the first as::

    ERROR ctrl cycle 894: reply 17 word 1 expected 00001008 (mask ffffffff) got 0002efcc

Lock without headers (R24)
--------------------------

A locked carrier whose header decoded to an unloaded length entry kept lock
for as long as no header was found, because misses were counted only for
predicted headers. Locked without a prediction, a miss now counts at every
symbol pair that holds ``u_last + k 2^16``, more than the longest frame of 511
slots with pilots. In case ``unlock`` (LOCK 0x302, five frames, a header with
an unloaded DVB-S2X code, zeros) STATUS read 0x101 to the end on the old RTL::

    ERROR ctrl cycle 20230: reply 9 word 1 expected 00000201 (mask ffffffff) got 00000101

and lock now drops at clock 79,048.

Late found headers (R25)
------------------------

The peak tracker's window counts valid clocks, so a found header followed by
a gap of ``in_valid`` reached the flywheel after the gap and was pushed after
the derotator's readiness test could pass. A found header is now pushed only
if its candidate is given at most 640 clocks after its last symbol is
captured. The decoder and the estimator push within 384 clocks of the write of
the candidate's pair, so both entries meet the found header's ``R`` of 1,024.
The worst pushes measured were the descriptor 371 and the estimate 381 clocks
after that write (WINDOW 1, one valid clock in 20), so the estimate came 1,021
clocks after the header's last write against the derotator's limit of 1,026.
That margin of 3 clocks rests on this measurement and on the argument that the
capture line's rotation is the only variable part of a found header's decode;
it is not proved. Two 6-bit counters of history entries since the last two
address wraps keep a gap of more than 4,096 clocks from aliasing the 12-bit
write stamps.

=======  ========================================  ===========================
Case     Old RTL                                   New RTL
=======  ========================================  ===========================
gap600   passes (control)                          passes
gap1000  ``fsync_rot.sv:565`` assertion fails      passes, header not pushed
gap2200  frame flag with MODCOD 0d inside a frame  passes, header not pushed
         at clock 16,174
=======  ========================================  ===========================

A partial header held across a gap of 700 to 5,000 clocks after silence was
run only in a directed simulation outside the repository (passes on the new
RTL, assertion on the old). It has no bench case.

Power step (R26)
----------------

The running power average (a time constant of 256 valid clocks) lagged a rise
of the input power, so after noise 5 or 10 dB below a carrier, or zeros,
partial-header hypotheses passed the threshold, were decoded to wrong codes
and handed on as found frames in the noise, and the true header was shut out
by the 1,024-symbol spacing rule. The metric is now compared with the power
of the hypothesis's own 45 valid clocks: ``E`` is 17 times the largest of
their three sums of 15 clocks. A plain sum over all 45 clocks fixed the noise
steps in the reference model but not zeros, where one product after the
silence gave ``1024 M / E`` up to 180. With the largest third, a hypothesis
whose power lies within one third stays at or below about 60. The correlator
gained a 45-stage line of 11-bit power terms, three running sums and the
comparison, about 530 flops.

Figures of ``1024 M / E`` from the reference model, old rule against new (60
short frames of random MODCOD at an offset of 0.002, 370,000 data positions,
400,000 noise positions at the carrier's power):

=====  ===========================  ===========  ============
SPANS  Headers, 12 dB to no noise   Data, worst  Noise, worst
=====  ===========================  ===========  ============
1      83 to 164, now 84 to 114     93, now 59   77, now 53
2      117 to 233, now 119 to 162   115, now 79  97, now 80
3      149 to 300, now 152 to 208   149, now 102 135, now 102
=====  ===========================  ===========  ============

Headers at low Es/N0 fall by about 10% on average (52 to 57 at 0 to 1 dB
against 59 to 64), so four existing cases were moved back onto their purpose:
``weak_threshold`` now runs at 4 dB with THRESHOLD 63, ``sparse_reset`` lowers
THRESHOLD to 56 for its single-product hypotheses, and ``offset_high`` and
``rate_high`` raise THRESHOLD to 111 and 108 to stay within a few percent of
their headers. Case ``power_step`` (noise 10 dB below, then three frames, six
times, each carrier after a core reset) fails on the old RTL at clock 12,078,
where the first carrier's first frame leaves without a flag. Its carriers are
separated by core resets because without them the flywheel's prediction after
a carrier's last frame flags one start in the following noise, on either RTL.

Long outages (R27)
------------------

The spacing rule took a candidate only if ``(u - u_last) mod 2^24`` lay
between 1,024 and 2^23, so after an outage of more than 2^23 symbols every
candidate was dropped until the distance wrapped, up to 2^23 symbols later. A
flag set when a symbol 2^23 past ``u_last`` is reported now lets candidates
through until the next decode starts. Case ``outage`` (LOCK 0x102, five
frames, 2^23 + 20,000 zero symbols, noise, eight frames) needs 4.2 million
clocks and 55 s of simulation, more than the bench runs' budget of 40 s, so
it runs on its own (``make bench-outage``, in CI and in ``make signoff``). On
the old RTL the first frame after the outage leaves without a flag at clock
4,222,879.

Function checks on the new RTL
------------------------------

``signoff run signoff/fsync.toml --only lock,design,bench,coverage,mutants``
on the merged RTL: bench 16 of 16 (twelve runs, 16.8 s of run time against
7.4 s before), coverage 99.8% of lines and 99.5% of branches, mutants 29 of
30 and 18 of 20 in control, with the same three survivors as before at their
new lines (``fsync_fly.sv:502``, ``fsync_hdr.sv:1001``,
``fsync_fly.sv:643``). The formal proofs of ``make check-mutant-proofs`` ended
9 of 9 as expected on the new flywheel.

Run -14
-------

The first layout of the mended RTL is run -14 (rows place-14 to final-17 in
``README.rst``): ``make gds THREADS=10`` from a clean checkout of e5f96b7
with an empty build folder, on release 1.1's flow. Synthesis gave 94,105
cells (92,133 for release 1.1's RTL on the same machine), placement 93,769
and the routed database 101,229. Setup was +46.1 ps after placement, +30.0
ps after the tree's repair (-14.6 ps before it), +24.2 ps after the route
stage's repair, and the router ended with 0 violations. The final stage then
stopped on the flow's own clock slew check::

    clock slew check: FAIL 4 of 18580 clock sink pins over 50.0 ps at TT in mode func, worst 50.2 ps at u_dbuf.g_lane[1].g_bank[7].data_q[10]$_DFF_P_/CLK

The ECO stage had seen the same pins but looked their leaf driver up by the
name that timing reports give, while the database keeps the brackets of
``g_lane[1].g_bank[7]`` escaped, and skipped the failed lookup. Commit 278c5ad
looks up the escaped name too and stops on a driver it can't find. Its ECO,
final and GDS stages on droute-14 made that BUFx12 driver SLVT (49.0 ps),
swapped two port register drivers and 35 cells on setup paths (+6.1 to +13.0
ps), and gave final-17.

``make signoff RECORD=1 THREADS=10`` on final-17 ended ``SIGNOFF FAIL`` with
25 groups passed. Timing, electrical, clocks, IR drop (1.52% at 127.2 mW),
DRC, LVS, gate-level simulation, coverage and mutants passed: setup +13.0
ps at SS, hold +6.1 ps at FF, clock slew 49.0 ps at TT, port skew 40.1 ps.
Three groups failed::

    FAIL  crossings    6 of 8 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cfg.parser.served (clk) to u_cfg.parser.answer_served (ctrl_clk)
    FAIL  equiv        5 of 6 items passed
        fail registers: 2 of 18564 registers' next states differ from the synthesised netlist: u_corr.pass_test[0], u_corr.pass_test[1]
    FAIL  rtl          5 of 6 items passed
        fail registers: 2 of 18800 registers' next states differ from the RTL: u_corr.pass_test[0], u_corr.pass_test[1]

The crossing entry named the served flag by its RTL name, while the netlist
names the register after the net at the parser's input. The two test
registers compared their metric with the sum of the two registered halves of
``T E >> 10`` inside one next-state function. We evaluated that function in
the synthesised and final netlists from the kit's Liberty functions on
12,800 random register states, and both gave the same value, equal to the
RTL's 16-bit arithmetic, on every one. Their cones differ only in three
buffers, so the failure was not reproduced outside the sign-off command. The
RTL now forms ``T E`` in one registered 8 x 18 product and compares it with
the metric shifted by ten bits (commit 3740fc2), the structure of a plain
comparison of registers that passed both checks up to release 1.1. The test's
result is unchanged in every reachable state, and the bench, coverage and
mutants passed on it. Run -15 lays out that RTL.

Our own checks on final-17: scan shift, four-state, utilization, SLVT and
layers passed, and three failed::

    check-port-skew: FAIL 6_cts.odb: clk slow 139 registers, insertion 364.1 ps, spread 38.8 ps (limit 30) -- clk slow: in_i0_q[10]$_DFF_P_ arrives at 325.2 ps, 38.8 ps from the mean
    check-rc: FAIL 7_route.odb: ... M6 C +8.42% ...; worst setup slack 24.41 ps estimated, 6.11 ps extracted -- M6 capacitance +8.4%
    check-margins: FAIL slack lost/margin in ps: place->cts_start +60.7/45, cts->global_route_start +17.8/30, global_route->eco_start +18.1/20, eco->final +0.0/10, final->signoff -0.0/20

The tree's worst path at its start runs from the new power sums of the
correlator, on a clock gate of their own whose branch leaves end 76 ps after
the register leaves (``u_corr.third[0][6]`` launched at 380.5 ps, captured by
``u_corr.power[15]`` at 303.9 ps), through the largest-third choice and the
multiplication by 17. The port register ``in_i0_q[10]`` sat 38.8 ps early on
the tree's estimate, which only the ECO stage corrects (to within 40.1 ps in
sign-off). M6 carries 17.6 mm of the 488 mm of signal wire.

Trials on the tree stage
------------------------

Two changes were tried through the clock tree stage only, beside run -15,
and neither is in the flow or the RTL:

* The correlator's power sums on the ungated clock with an enable, so that
  they no longer launch from a late gated branch (a trial branch of the RTL,
  ``make cts THREADS=4`` from synthesis). Placement gave +43.4 ps and the
  tree's start -26.0 ps, a loss of 69.4 ps against 56.5 ps in run -15. The
  worst path at the tree's start moved to the header decoder's CORDIC
  (``u_hdr.u_angle_b.x[24]`` launched at 410.2 ps from another gated branch),
  so the loss belongs to the trunk's late gated branches in general, not to
  the power sums' gate.
* The port register swaps of the ECO stage applied at the tree stage too,
  with a target of 20 ps on the placement estimate (the cts script of run -15
  on run -15's placed database, four threads). One leaf driver was made
  slower (``in_i0_q[4]``, 32.1 ps early), and ``check-port-skew`` on that tree
  passed with 26.0 ps against 32.1 ps for run -15's own tree. Setup and hold
  after the tree's repair were unchanged (+30.5 ps, +5.0 ps at FF). It was not
  carried through routing.

Late gated branches and the tree's port registers
-------------------------------------------------

Run -15's tree, rebuilt from its placement (``make cts THREADS=8`` from a
clean build of 96af6ed, the same placement at +45.3 ps and the same tree start
at -11.2 ps), was read register by register (clock arrival at every
register's clock pin on the placement estimate, at the slow corner). Ungated
register leaves lay at 365.6 ps on average (standard deviation 9.4 ps), the
12,164 gated registers at 396.9 ps, and the gated branches of the header
decoder's line (2,560 registers, +57 ps), the correlator's chain (2,368,
+47 ps) and the power sums (543, +20 ps, their latest registers +23 ps)
ended late. Of the 90 setup paths under 45 ps at the tree's start, 70 ran
between ungated registers: ``u_hdr.u_angle_a`` launched at 392.9 ps and
captured at 354.5 ps. Its launching leaves hang below one level-3 net that
carried 22 loads, 18 of them taps that the trunk had moved one level up
without its fanout limit, so every leaf below that net came 30 to 40 ps late.

Trials of the tree stage alone on that placement (four threads each; tree
start is the worst setup slack before the tree's repair, against +45.3 ps
at placement):

======  ================================================  ===========  ============
Trial   Late taps                                         Tree start   Leaves
======  ================================================  ===========  ============
run -15 one level up, no fanout limit                     -11.2 ps     365.0 ps
t1      up to the best ancestor, fanout limit             (not timed)  505.7 ps
t2      as t1, ancestors within the local radius only     -44.4 ps     348.3 ps
t3      one level up within the fanout limit              -18.4 ps     363.7 ps
t4      t3 with placement repaired to 60 ps               -3.7 ps      (59.5 ps at placement)
t7      t3, and taps of 100 or more registers climb       +8.7 ps      388.0 ps
        to the best ancestor
======  ================================================  ===========  ============

In t1 the small gates of the LENGTH table, up to 180 ps late, climbed to the
top nets with long tap wires and slowed the whole tree by 140 ps. In t3 the
level-3 net kept its fanout and the decoder paths came back to +12.0 ps, but
the power sums stayed 27 ps late on a level-2 net, since a level-2 net was
all one level could give them (-18.4 ps on ``u_corr.third[1][2]`` to
``u_corr.power[15]``). t4 shows that the placement margin alone does not
carry the loss (63.2 ps). In t7 the six large gated branches end within
-20.0 to +3.6 ps of the register leaves (power sums +3.6, line +0.4, FHT
-0.1, history -5.4, chain -10.6, buffer -20.0 ps), the tree's start reads
+8.7 ps (36.6 ps lost), the tree's repair ends at +30.1 ps with 348 fewer
cells than run -15's tree, and ``check-port-skew`` on that tree passes with
24.2 ps. The register leaves come 23 ps later, since the large taps load the
top nets. The late limit is 10 ps in t5 and t7 (20 ps before); t5, t3 with
that limit, gave the same tree as t3. t7's trunk is the flow's from commit
b3c58e7, with the port register swaps at the tree stage (20 ps target).

Run -16 lays out the RTL with that flow from a clean checkout (``README.rst``).
Its tree stage repeated t7 exactly at ten threads (tree start +8.7 ps, after
the repair +30.1 ps, ``check-port-skew`` 24.2 ps), and on its database
final-19 the sign-off command passed and all eight of our checks passed,
placement to tree losing 36.6 ps against its 45 ps margin (``signoff.rst``).
