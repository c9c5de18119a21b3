fsync design review
===================

The plan was reviewed against the requirements before design work. Each finding
below has its failing case, its severity, the fix now in the specification, and
the bench run or flow run that covers it. Bench runs are named by their plusargs
in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Locked at 2 GBd, ``rst_n`` low for 10 clocks. SRAM words do not reset, so
       for about 2,045 clocks the read side returns words written before the
       reset, with valid and frame flags set.
     - serious
     - After a core reset the outputs stay at zero for 2,064 clocks, until the
       first word written after the reset reaches them. Our simulation model of
       the macro replaces the word on a write.
     - bench ``test=core_reset,reset_edges``; gate simulation of the
       synthesized netlist from all ones
   * - R2
     - At 500 MBd the next pilot block ends up to 1,530 symbols after a symbol
       that leaves 2,047 clocks after entry, so interpolation is impossible for
       part of each interval.
     - serious
     - The specification states the interpolation limit (0.92 symbols per clock
       for every stretch, 0.77 for stretches between pilot blocks) and the
       lowest rate (0.054). Below the limit a stretch is extrapolated with the
       tracked frequency.
     - bench ``test=rate_high``, ``test=rate_mid``, ``test=low_rate``
   * - R3
     - 1 MHz offset at 2 GBd: pilot blocks 1,476 symbols apart advance 4.64 rad
       and a wrapped difference turns the wrong way.
     - serious
     - A tracked frequency, filtered across blocks and frames, chooses the
       unwrap branch. The decoder removes the header frequency and phase before
       the FHT. Accepted offsets are stated.
     - bench ``test=offset_high``, ``test=offset_low``, ``test=workload``
   * - R4
     - ``ctrl_rst_n`` falls 1 ns after an edge with ``cmd_ready`` at 1. A
       synchronous reset leaves ``cmd_ready`` high at the next edge.
     - serious
     - Reset synchronizers of DFFASRHQNx1, and ``out_valid``, ``cmd_ready`` and
       ``rsp_valid`` gated by their output.
     - bench ``test=core_reset,reset_edges``, ``test=ctrl_reset`` (reset
       between edges)
   * - R5
     - A write's header is taken, ``ctrl_rst_n`` pulses, and the data word is
       then parsed as a header.
     - serious
     - The control network's stream ends are reset with ``ctrl_rst_n``, an
       interface requirement, so no word of an older packet reaches the parser
       after the reset, and the parser takes the first word it accepts as the
       header of a new packet (R18). A packet whose length disagrees with its
       header is dropped with an error reply. Replies carry the command's tag.
     - bench ``test=packets``, ``test=ctrl_reset``
   * - R6
     - Locked with scrambling code 5, ``ctrl_rst_n`` pulses and the defaults
       reach the core.
     - serious
     - The register file is in the core domain, so a control reset changes no
       setting. Frame-timing settings apply at a frame flag.
     - bench ``test=ctrl_reset``
   * - R7
     - 64APSK normal frames with pilots (11,142 symbols) have no DVB-S2 length,
       so the flywheel never locks on a DVB-S2X carrier.
     - serious
     - A 64-entry length table, reset to the DVB-S2 values and loaded over the
       control network. An unloaded entry counts as a miss.
     - bench ``test=s2x``
   * - R8
     - The first header is found after its first symbol was written, so it
       carries no flag, yet its descriptor is pushed and every later frame
       leaves with the previous MODCOD.
     - serious
     - Descriptors and estimates are pushed only for flagged frames, tagged
       with the flag's write address and lane, and checked at the pop. The
       queues are flushed on loss of lock and on a core reset.
     - bench ``test=lane1``
   * - R9
     - Frames in lane 1: on the flag clock lane 0 still holds the previous
       frame's last symbol while ``out_modcod`` already shows the new MODCOD.
     - serious
     - ``out_modcod`` and ``out_type`` describe lane 0's frame and change with
       its first valid lane-0 symbol.
     - bench ``test=lane1``
   * - R10
     - One 67 um M7 band over an SRAM bank leaves only M6 straps to spread
       current, about 7.5% drop.
     - serious
     - The M7 reservation is narrow bands (about 4 um at a 12 um pitch) with via
       stacks between them, and the grid is denser over the banks.
     - sign-off ``ir``; the floorplan check of band widths
   * - R11
     - With a write pipeline of one clock and D = 2,047 the plan's budget gives
       2,073 clocks.
     - minor
     - L = 3 + w + D + p with w = 2, D = 2,047 and p = 12, so L = 2,064.
     - bench figure ``latency_cycles`` in every run
   * - R12
     - A "confirmed" bit in the descriptor reached no output.
     - minor
     - Removed. Header misses are counted in MISSES.
     - bench ``test=lane1`` (status reads)
   * - R13
     - Flops of the FHT behind a closed clock gate see no edge during reset and
       keep a stale result.
     - minor
     - The gate wrapper opens while its domain is in reset.
     - bench ``test=decode_reset``
   * - R14
     - The cell target counts cells as placed, after hold, repair and tree cells
       are added.
     - minor
     - SPANS is chosen against the count from the first placed run.
     - run records of the SPANS trials
   * - R15
     - The macro needs 50 ps of hold at every corner, while a flop's fast
       clock-to-output is about 40 ps.
     - minor
     - The pin channels leave room for hold buffers on every macro input.
     - hold at the fast corner after routing

Second review
-------------

A second reading of the plan against the requirements found six more cases.
Each held for the plan as written. Where the specification had already settled
a case, the fix column says so and the test shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - A span-1 product cancels the carrier phase, so the SOF correlation
       gives frequency only, and its angle from 57 differential terms leaves
       about 0.02 rad per symbol of error at 10 dB Es/N0. Carried 77 symbols
       from the SOF's centre to the end of the PLS code, that error spoils the
       FHT, and a carrier at 90 degrees gives no soft values at all.
     - serious
     - The phase comes from a coherent sum over the SOF derotated by the
       frequency estimate (already so in the specification). A predicted
       header is now derotated by the tracked frequency. A found header still
       uses the differential estimate, so acquisition needs a high Es/N0.
       Trial frequencies around it are not built.
     - bench ``test=phase90``; model selftest ``check_tracked_decoding``
   * - R17
     - After a core reset a weak carrier stays below the default threshold.
       A lower THRESHOLD written by the host waits for a frame boundary that
       never comes, so the block never acquires.
     - serious
     - Frame-timing settings take effect at once while no prediction is held
       (already so in the specification and RTL).
     - bench ``test=weak_threshold``
   * - R18
     - With the network's stream ends reset with ``ctrl_rst_n``, the first
       word after a control reset is a packet header. The parser dropped it
       and the rest of its packet, which then got no reply.
     - serious
     - The first word the parser accepts after a control reset starts a
       packet, and resetting the network's ends with ``ctrl_rst_n`` is an
       interface requirement.
     - bench ``test=ctrl_reset`` (a command in the first control cycle after
       each reset), and the bench's one-reply-per-command check
   * - R19
     - DVB-S2X codes carry an eighth PLS bit b0 as a quarter turn of the PLS
       code. Decoding seven bits on the SOF's axis finds only noise for them,
       and a code such as 132 (QPSK 13/45) would share MODCOD, TYPE and length
       with DVB-S2 code 4.
     - serious
     - The decoder tries both axes and takes b0 from the larger FHT peak. The
       length table has 128 entries indexed with b0, the descriptor carries
       it, ``out_modcod`` has b0 in bit 5, and the header estimate turns the
       PLS code back.
     - bench ``test=s2x_mix`` (codes 3, 4, 131 and 132 among others)
   * - R20
     - A locked carrier changes MODCOD every frame. Frame B's header decodes
       to an unloaded entry, so C's start is not predicted. The correlator
       finds C's header, but only flagged frames had descriptors, so C left
       without a frame flag or MODCOD.
     - serious
     - A header found by the correlator is handed on like a predicted one.
       Its descriptor and estimate carry the write address and lane of its
       first symbol, and the derotator marks the frame from them. An unloaded
       entry while locked drops only the prediction, and lock lasts until the
       miss count reaches the unlock count.
     - bench ``test=header_loss``; model selftest ``check_found_frame``
   * - R21
     - After a core reset during full-rate traffic, the outputs were held at
       0 only until the first new word reached the read register. For the
       derotator's pipeline of 23 clocks after that, old words could leave
       marked valid with old flags.
     - serious
     - The outputs stay at 0 until the first new word reaches the ports,
       2,064 clocks after the first captured clock (already so in the
       specification and RTL).
     - bench ``test=core_reset,reset_edges`` (reset with flags in flight) and
       the bench's own zero-output check after every core reset

Reset distribution
------------------

The core reset's distribution changed after the routed run final-6, which also
changes the reset timing at the ports. Its case is below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - In run final-6, 64 of the 83 setup misses at the slow corner, and most
       of the 62 ps lost from global route to extraction, were on the
       synchronized core reset. Its release reached the correlator's
       synchronous resets within one clock through six placement buffers
       (fan-outs 16 to 94, slews up to 179 ps), from a synchronizer placed
       70 ps late on the clock tree. The net reached 3,412 gate inputs and,
       through them, the resets of 4,418 registers (correlator 1,164,
       configuration 1,205 on the ``clk`` side, decoder 1,154, estimator 235,
       delay buffer 187, derotator 144, flywheel 61 and the top level 268).
     - serious
     - One registered copy of the synchronized reset for each unit and one for
       the top level, each placed among its unit's registers, so the release
       has a clock of its own to cross the block. Every unit leaves reset at
       the same clock, one later than before, so the first captured clock is
       the fourth that sees ``rst_n`` high. Every output, ``out_modcod`` and
       ``out_type`` included, is gated by the synchronizer and still falls
       with ``rst_n``.
     - bench ``test=core_reset,reset_edges`` (first pair captured after a
       reset, one- and two-clock resets, register accesses on the control
       edges either side of the release) and ``test=decode_reset``. Setup at
       the slow corner in every routed run from run -7 on.

Defects found after layout
--------------------------

Five functional defects were found on the signed-off design of release 1.1.
Defects R24, R26 and R27 followed the specification as then written, so its
rules changed with the RTL and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - A write whose last word is taken just after a short core reset starts.
       The parser raised the request on a core-active sample from before the
       reset and then gave up on one from during it with status 4, while the
       core, already out of reset, carried the write out.
     - serious
     - The core answers every request once, with the acknowledge and a served
       bit, also while it is held in reset, and the parser's status follows
       that answer (interface, Where requests meet).
     - bench ``test=core_reset,reset_edges,reset_write`` (one- to
       three-clock resets against one- and four-register writes, each reply
       checked together with a later read)
   * - R24
     - Locked, a header with an unloaded length entry drops the prediction,
       and misses were counted only for predicted headers, so lock stayed
       for as long as no header was found.
     - serious
     - Locked without a prediction, a miss also counts every 2^16 symbols
       after the last decode start (specification, Flywheel).
     - bench ``test=lane1,header_loss,unlock``
   * - R25
     - A found header followed by a gap of ``in_valid`` reached the flywheel
       only after the gap, so its pushes came after the derotator's readiness
       test could pass (an assertion at gaps of 700 to 1,500 clocks, a frame
       flag inside the frame at 2,200).
     - serious
     - A found header is pushed only if its candidate is given at most 640
       clocks after its last symbol is captured (specification, Flywheel).
     - bench ``test=ctrl_reset,gap600``, ``test=rate_high,gap1000`` and
       ``test=rate_mid,gap2200``
   * - R26
     - A carrier that appears out of weaker noise or silence. The running
       power average lagged the rise, so partial-header hypotheses passed the
       threshold, were handed on as found frames at wrong positions and shut
       the true header out by the spacing rule.
     - serious
     - The metric is compared with 17 times the largest third of the power
       of the hypothesis's own symbols (specification, Correlator).
     - bench ``test=low_rate,power_step``; the model's self-test
   * - R27
     - After an outage of more than 2^23 symbols the spacing rule's 24-bit
       distance wrapped into its refused half, and no candidate was taken for
       up to 2^23 more symbols.
     - serious
     - A flag set once the distance passes 2^23 lets candidates through until
       the next decode starts (specification, Flywheel).
     - ``make bench-outage`` (the bench's ``test=outage``, 4.2 million clocks)
