Mutants
=======

On the RTL of d069bd3 the mutants check (``signoff run signoff/fsync.toml
--only mutants -j 4``) caught 27 of 30 mutants over all modules and 18 of 20
in control logic, above the bars of 26 and 14, and left five survivors. Three
of them now have a test. The other two cannot reach an output, as explained
below.

=========================  ========  ========
Draw                       Before    After
=========================  ========  ========
All modules (bar 26)       27 of 30  29 of 30
Control logic (bar 14)     18 of 20  19 of 20
=========================  ========  ========

The after column is from the run with lock, design, bench, coverage and
mutants together. All 12 bench runs pass, coverage is 99.7% of lines and
99.5% of branches, and the check reports::

    note: survivor 19 (all): rtl/fsync_fly.sv:460: 'result_state == RESULT_IDLE && hdr_done && decoding' stuck at 1 ...
    note: survivor 102 (control): rtl/fsync_fly.sv:587: u_fly.decide_now inverted as the condition of 'if (decide_now) begin', in the logic of u_fly.job_found

Caught by new tests
-------------------

``fsync_hdr.sv:846``, bit 1 of ``best_high`` stuck at 0 where the upper
tracker folds into the lower one after axis 0. The folded peak then loses up
to 2, so an axis-1 peak that ties with it wins. No case had two peaks that
close. We added the case axis_tie, in which a DVB-S2 header (MODCOD 13) has its
PLS code turned by about an eighth of a turn, halfway to its DVB-S2X twin
(code 45). Its peaks at v = 22 on the two axes tie exactly at 33,398, which
has bit 1 set. The rule that axis 0 wins a tie gives MODCOD 13, while the
mutant gives code 45, whose length entry is unloaded. The generator checks
the tie on the model's spectrum. The case runs paired with offset_low.

``fsync_cfg_regs.sv:146``, bit 6 of ``hold_address`` stuck at 0 in the LOCK
decode, so a write to LENGTH[10] (0x4A) also writes the unlock count. No case
wrote LENGTH entries 8 to 12. The packets case now writes those five entries
and reads back THRESHOLD to SCRAMBLE_X1 and the entries. Under the mutant LOCK
reads 0x902 instead of 0x302.

``fsync_rot.sv:335``, ``current_valid`` stuck at 0. An extrapolated run then
keeps the phase running on from the block instead of loading ``data_phase``.
With an odd F the two differ by one step of the 24-bit phase, which shows
only where a symbol's phase sits exactly on a sine-table step. The workload
settings that showed this on the previous RTL no longer do. axis_tie also
carries a normal frame and a short frame without pilots, without noise, at
an offset of 0.0013 and a phase of 0.8 turn, where one symbol of each
extrapolated run (output clocks 17,897 and 20,499) sits on such a step. The
generator runs the model a second time with the running phase in place of
``data_phase`` and stops if no output changes.

Left as survivors
-----------------

``fsync_fly.sv:460``, the load condition of ``result_modcod`` stuck at 1. The
decoder sets its MODCOD at ``search_done`` in pass 3, at least 95 clocks
before ``done``, and holds it until the next decode reaches pass 3. The
flywheel reads ``result_modcod`` two and six clocks after ``done``, for the
pilot flags and the descriptor, and the next decode cannot start before that
decision clears ``decoding``. Loading it on every clock gives the same value
at both reads. After a core reset the first read again comes after a
``done``, so the stale value is never read.

``fsync_fly.sv:587``, the enable of ``job_found`` inverted. The register then
follows ``!decode_predicted`` on every clock except the decision. The
estimator reads it once, when it pushes the header's entry. ``decode_predicted``
changes only when a decode starts, and none can start between a decision and
that push. After a kept header the flywheel holds a prediction, so candidates
are ignored, and the predicted header comes a frame length later. With frames
of at least 1,024 symbols, which the candidate spacing rule assumes, the next
decode starts at least 512 clocks after this one started, even at two symbols
per clock. A decode takes at most about 350 clocks, so at least 160 clocks
pass after the decision. An estimator pass takes about 50 clocks, so the push
comes within about 100 clocks even behind a pilot block's pass. Over the 16 cases that carry frames the push came at
most 50 clocks after the decision, and the next decode started at least 567
clocks after it.

Core reset through unit copies
------------------------------

On the RTL from 13d4e23 on, where the core reset reaches each unit through
its own registered copy, the whole sign-off run caught 28 of 30 mutants over
all modules (one more was proved equivalent) and 18 of 20 in control logic,
above the bars of 85% and 70%. It left four survivors (from its
``mutants.csv``)::

    4,all,survived,,"rtl/fsync_corr.sv:378: u_corr.u_buffer_icg.in_reset stuck at 0 as the condition of 'held <= '0;', in the logic of u_corr.g_pair[0].g_part[1].g_stage[13].held"
    20,all,survived,,"rtl/fsync_fly.sv:460: 'result_state == RESULT_IDLE && hdr_done && decoding' stuck at 1 ..."
    93,control,survived,,"rtl/fsync_hdr.sv:1001: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_hdr.done"
    103,control,survived,,"rtl/fsync_fly.sv:587: u_fly.decide_now inverted as the condition of 'if (decide_now) begin', in the logic of u_fly.job_found"

Survivors 20 and 103 are the two left above. Survivor 4 now has a test, and
survivor 93 cannot reach an output.

``fsync_corr.sv:378``, the reset of stage 13 of the lane-0 pair chain
(imaginary part) missing. The chain's clock gate is open during a reset, so
the stage keeps adding the lane-1 product of whatever samples sit on the
ports, and the first pair after the reset carries that sum into P of
hypothesis -54. The specification takes symbols before the reset as zero, so
that P is wrong. The spacing rule drops every candidate in the first 1,024
symbols, so the fault can only show through the peak tracker. A larger metric
at -54 is held and restarts the window count, and later candidates come at
other positions. On ordinary traffic both trackers fall back into step within
a few dozen clocks, because a header or a data peak above both held metrics
is taken in both, or both go idle as E rises.

The new case sparse_reset keeps them out of step. The core reset meets
full-rate traffic with full-scale samples on the ports (a lane-1 product of
252), and after the reset one pair in 45 carries a QPSK point in both lanes,
with zeros between. Every hypothesis then sees exactly one pair product, so
all metrics are equal and the tracker repeats windows of W + 1 valid clocks
with the phase it had after hypothesis -54. The stream is mostly zeros, so E
stays low and every hypothesis passes the default threshold. In the model the
first candidate past the spacing rule is 1028, which decodes as a dummy frame
and leaves flagged at clock 8,005. With the stale sum in P of -54 it is 1026,
which decodes as code 32 with an unloaded length, so no prediction follows.
The generator runs the model a second time with that sum and stops if no
output changes. The case runs paired with decode_reset.

We applied the mutant by hand to a copy of the RTL (the stage's reset
condition off for ``lane == 0 && part == 1 && i == 13``) and ran ``signoff run
signoff/fsync.toml --only bench -j 4`` there. decode_reset passes and
sparse_reset fails at the STATUS read after the sparse stream::

    run sparse_reset, clk period 1.000 ns
    ERROR ctrl cycle 2565: reply 2 word 1 expected 00000002 (mask ffffffff) got 00000000

The unmodified RTL passes ``--only bench,coverage`` with the case in place
(16 of 16 bench items, 3 of 3 coverage items). The mutants group has not been
run on it yet.

``fsync_hdr.sv:1001``, the decoder's ``done`` set instead of cleared in
reset. It is then high on every reset clock and on the first clock after the
reset, and falls on the next one. All units leave reset on the same clock,
because every copy is one stage behind the same synchronizer, so on that
clock the flywheel's ``decoding`` is still at its reset value of 0. The
flywheel reads ``done`` only together with ``decoding`` (the result load, the
result state and ``ev_header``), and ``decoding`` is set only by a take whose
inputs (``cand_valid``, ``header_pending``) are cleared by the same reset.
Inside the decoder ``done`` clears ``frozen``, which is already 0 and can only
be set by ``start`` or a freeze hit, both 0 on that clock. No output, reply,
status or event register can show the pulse, so this mutant stays a survivor.

Formal proofs
-------------

Survivors 93 and 20 (``fsync_hdr.sv:1001`` and ``fsync_fly.sv:460``) are now
proved unobservable with SymbiYosys on the RTL of 40a9b33, which is unchanged
since 13d4e23. Survivor 103 (``fsync_fly.sv:587``) stays argued.
``tests/formal/run.py --out DIR`` applies each mutant to a copy of the RTL in
DIR, runs every proof and, for each, a run on a bad input, and exits non-zero
unless every run ends as listed below. A time-out, crash or unknown result on
a proof counts as a failure.

The copies differ from the RTL in two ways that keep its function. Each clock
gate is replaced by a clock enable on ``clk``, because the solvers step every
register on one clock. The latch of the gate holds ``ENA | SE`` from the low
phase, so the register takes its input on exactly the clocks where the enable
was high before the edge. The simulation checks are left out (``SYNTHESIS`` is
defined, and the decoder's C1 range check is removed). ``scan_en`` stays a
free input.

The two equivalence proofs are miters of the unmodified RTL (gold) against the
mutant (gate). Both sides start from one arbitrary common state, not only the
reset state, and see the same inputs, and every output and every register but
the mutated one must be equal on every clock. Out-of-range bit selects (the
SOF word read past bit 25) are tied to 0 on both sides.

``fsync_hdr.sv:1001``, ``done`` set in reset. The miter holds the decoder and
the flywheel wired as in ``fsync``, with every other input free: 741 registers
(6,804 bits) and 36 outputs on each side. Its one assumption is that both units
see the same reset. This follows from ``fsync.sv``, where ``u_rst_hdr`` and
``u_rst_fly`` are flops on the same synchronizer output and clock, so they are
equal from the first clock on. ABC ``scorr`` merged every register pair and
``pdr`` closed the rest at frame 1. With a separate reset for the decoder the
same miter fails at step 2 on ``ev_header`` and ``result_state``, and so does
the mutant that sets ``done`` on every clock outside reset (line 1007).

``fsync_fly.sv:460``, the ``result_modcod`` load stuck at 1, takes three proofs
that build on each other:

* ``modcod_quiet``: on the decoder and flywheel from a core reset on, the
  decoder's ``search_done`` is low on the clock of the result load and while
  ``result_state`` is past idle. This is where the decode timing enters. ABC
  ``pdr`` works on the cone of the property (the rest is deleted first). The
  runs start with a reset clock, as every use does, and the two units share
  the reset as above. No other input is constrained.
* ``modcod_hold``: given ``modcod_quiet`` as an assumption, the decoder's
  MODCOD equals ``result_modcod`` while ``result_state`` is past idle, because
  the decoder loads its MODCOD only on ``search_done``. This is proved by
  k-induction.
* ``modcod_load``: a miter of two flywheels with all inputs free (160 registers,
  1,390 bits), where ``modcod_hold`` is assumed for the gold side. All
  outputs and all registers but ``result_modcod`` stay equal. The mutant
  differs only in that register, which is read in ``RESULT_SLOTS`` (pilot flag)
  and at the decision (descriptor), and on both clocks it holds the previous
  clock's MODCOD, which the assumption makes equal to the loaded one.

The bad inputs are chosen so that each fails for the reason its proof rests on.
Without the reset of ``result_state`` the flywheel can leave reset in a result
state, and the unreset FHT counter of the decoder then raises ``search_done``
inside it (``pdr`` counterexample at frame 4). With ``result_modcod`` loaded one
clock late (in ``RESULT_LOOKUP``) ``modcod_hold`` no longer closes by induction.
Without the assumption ``modcod_load`` fails at once.

=====================  ===============  ==============  =====  =======  ======
Run                    Model            Engine          Depth  Result   Time
=====================  ===============  ==============  =====  =======  ======
done_reset             hdr + fly miter  abc scorr, pdr         PASS     57 s
done_reset_split       hdr + fly miter  abc scorr, pdr         FAIL     372 s
done_idle              hdr + fly miter  abc scorr, pdr         FAIL     345 s
modcod_quiet           hdr + fly        abc pdr                PASS     105 s
modcod_quiet_unreset   hdr + fly        abc pdr                FAIL     6 s
modcod_hold            hdr + fly        smtbmc yices    2      PASS     2 s
modcod_hold_late       hdr + fly        smtbmc yices    2      UNKNOWN  2 s
modcod_load            fly miter        smtbmc yices    3      PASS     10 s
modcod_load_free       fly miter        smtbmc yices    3      FAIL     9 s
=====================  ===============  ==============  =====  =======  ======

Depth is that of k-induction, and ``pdr`` needs none. Times are wall clock for
building the model and solving, with one solver thread, from the run of
``tests/formal/run.py --out /var/cache/fsync/formal/final``, which took 15
minutes and exited 0. From its logs::

    done_reset: Property proved.  Time =     0.01 sec
    done_reset_split: failed assertion ... step 2 (u_fly.result_state, ev_header)
    modcod_quiet: Proved output 0 in frame 2 (converged).
    modcod_quiet: Property proved.  Time =    98.89 sec
    modcod_quiet_unreset: Output 0 of miter "model/design_aiger" was asserted in frame 4.
    modcod_hold_late: engine_0 (smtbmc yices) returned FAIL for induction
    modcod_load: successful proof by k-induction.
    modcod_load_free: failed assertion ... step 2 (queue_modcod)
    9 passed, 0 failed

``fsync_fly.sv:587``, the ``job_found`` enable inverted, is not proved. The
mutant's ``job_found`` follows ``!decode_predicted`` after the decision, so it
differs only once the next decode has started, and the estimator reads it
when it pushes the header's entry. The argument needs the number of clocks
from a decision to the next start, which depends on the correlator's report
latency, the input rate and the LENGTH entries. None of this is in the
flywheel or the estimator, and with free inputs a predicted header can be
taken on the clock after the decision. A proof would need the correlator's
latency bound, the input rate and a lower bound on the loaded frame lengths
as proved or stated assumptions, plus the decode's duration from the decoder.
We also ran a bounded search on a miter of the flywheel and the estimator,
with the decoder's and correlator's outputs free (``abc bmc3``). It reached
14 clocks in 20 minutes without a counterexample, which is short of the
header entry's push, so it tells nothing either way and was not kept.

The argument of the survivor rests on frames of at least 1,024 symbols. By our
estimate, a LENGTH entry of 6 to 8 slots (frames of about 630 to 810 symbols)
would bring the next predicted header of a kept found frame within an
estimator pass of its decision, which is where the mutant would show as the
found flag of the estimate entry. Whether the specification allows such an
entry, and whether a case built on it kills the mutant, has not been checked.
