Whole sign-off run
==================

``make signoff RECORD=1 THREADS=10`` on the final database of run -7
(final-9: RTL of 13d4e23, routing with the flow of 8c104ef, ECO and final
stages of 3048a67, GDS streamed by ``make gds``), both modes (func, shift),
every group. Its figures are in ``signoff.csv`` as the command recorded
them. The verdict was ``SIGNOFF OPEN``, with 27 groups passed and
electrical open on its pending rows. The command took 27 minutes on ten
cores. Our own checks and the hand-off views ran after it on the same
database.

Groups
------

The command's own lines (the notes on the surviving mutants left out; they
are below)::

    signoff 1.6d: fsync (block, asap7); logs in build/signoff/fsync
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  bench        16 of 16 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 109 s
    PASS  crossings    7 of 7 items passed, 143 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  coverage     3 of 3 items passed, 145 s
            note: 78 points in constant functions, or in code that constants switch off, are not counted
    PASS  equiv        6 of 6 items passed, 151 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  grid         7 of 7 items passed, 301 s
    PASS  lvs          7 of 7 items passed, 464 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  macros       7 of 7 items passed, 538 s
    PASS  gatesim      24 of 24 items passed, 558 s
    PASS  power        4 of 4 items passed, 644 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    OPEN  electrical   7 of 13 items passed, 657 s
            fail slew/func/SS: 24 pins over; worst _117476_/B 0.3396 ns (at most 0.32), _117477_/A2 0.3396 ns (at most 0.32) [open: see signoff/pending]
            fail slew/func/TT: 31 pins over; worst _117476_/B 0.3454 ns (at most 0.32), _117477_/A2 0.3454 ns (at most 0.32) [open: see signoff/pending]
            fail slew/func/FF: 49 pins over; worst _117476_/B 0.3659 ns (at most 0.32), _117477_/A2 0.3659 ns (at most 0.32) [open: see signoff/pending]
            fail slew/shift/SS: 24 pins over; worst _117476_/B 0.3396 ns (at most 0.32), _117477_/A2 0.3396 ns (at most 0.32) [open: see signoff/pending]
            fail slew/shift/TT: 31 pins over; worst _117476_/B 0.3454 ns (at most 0.32), _117477_/A2 0.3454 ns (at most 0.32) [open: see signoff/pending]
            fail slew/shift/FF: 49 pins over; worst _117476_/B 0.3659 ns (at most 0.32), _117477_/A2 0.3659 ns (at most 0.32) [open: see signoff/pending]
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 659 s
    PASS  slack        42 of 42 items passed, 663 s
            note: paths that touch fakeram7_256x32 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 663 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  ir           2 of 2 items passed, 995 s
            note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 11 pin shapes on M9
    PASS  mutants      2 of 2 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 1037 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
            note: 52566 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 1039 s
    PASS  clocks       16 of 16 items passed, 1040 s
    PASS  constrained  19 of 19 items passed, 1040 s
            note: timed by set_max_delay alone, with no port budget: ctrl_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 1040 s
    PASS  rtl          7 of 7 items passed, 1237 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 249 of 55386 compare points rest on 20000 random cycles (u_corr.product_aa[1][10], u_corr.product_aa[1][11], u_corr.product_aa[1][12] and 246 more)
    PASS  routing      6 of 6 items passed, 1608 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=2 bench_latency_cycles=2064 bench_latency_spread_cycles=0 synth_cells=92117 die_area_um2=42578 core_area_um2=40423 cell_area_um2=14827 wire_length_um=4.625e+05 power_mw=126 period_ns=1 setup_slack_ns=0.010494 hold_slack_ns=0.006514 timed_endpoints=73822 exceptions=9 excepted_endpoints=648 max_delays_ns=13.5
    SIGNOFF OPEN fsync (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against final-8
---------------

=========================  ===================  ===================
Figure                     final-8              final-9
=========================  ===================  ===================
Verdict                    FAIL, 25 passed      OPEN, 27 passed
Setup, SS                  +11.0 ps             +10.5 ps
Hold, FF                   +3.5 ps              +6.5 ps
Hold, SS                   +1.4 ps              +17.2 ps
Clock slew at TT           71.2 ps, 21 over     30.3 ps
Data slew over 320 ps      27 pins (355 ps)     49 pins at FF (366 ps)
RTL comparison             open, 1,710 unpaired pass
Die                        247.968 x 168.480    252.720 x 168.480
Cells placed / routed      88,596 / 98,616      88,807 / 98,346
IR drop, worst rail        1.50% (VSS)          1.52% (VDD)
Power                      126.3 mW             126.0 mW
Mutants                    29/30, 19/20         28/30, 18/20
=========================  ===================  ===================

Misses and notes
----------------

* ``electrical``: 24 pins at SS (worst 339.6 ps), 31 at TT and 49 at FF
  (365.9 ps) over the 320 ps slew limit, both modes. They are the loads of
  three placement buffers with 47 to 96 loads (``route.rst``). Each miss is
  a row in ``signoff/pending``.
* ``rtl`` passes, with the note that 249 of 55,386 compare points rest on
  20,000 random cycles rather than a proof.
* ``mutants`` passes its thresholds with four survivors: the two of the
  flywheel described in ``mutants.rst``, and two new ones, the correlator
  buffer stage's reset (``rtl/fsync_corr.sv`` line 378) and the reset value
  of the decoder's done flag (``rtl/fsync_hdr.sv`` line 1001).
* Own checks (``make checks``): scan-shift, xprop, utilization, slvt,
  layers and port-skew pass. ``rc`` fails on M3 capacitance at -5.65%
  (``rc_fit.rst``). ``margins`` fails: slack lost against each stage's
  written margin in ps is place to clock tree +73.3/20, clock tree to
  global route +25.4/30, global route to extraction +15.6/10, ECO to final
  +0.0/10, final to sign-off +0.0/20. The tree's loss is the skew between
  the register tree and the gated branches before the tree's repair
  (``route.rst``). Both are rows in ``signoff/pending``.

Worst paths and maps
--------------------

* ``signoff_worst_paths.txt``: worst setup and hold path of each mode and
  corner, from the run's timing reports (``scripts/records/worst_paths.py``).
  Setup at SS: +10.5 ps (func, correlator delay line to a stage register),
  hold at FF: +6.5 ps (correlator magnitude).
* ``routing_map.png`` and ``routing_map.txt``: routed track use per 5 um tile
  and layer (``make routing-map``). Peak 50.4% on M3, 46.5% on M4.
* ``drop_map.png`` and ``drop_map.txt``: static drop per 5 um tile from the
  run's node voltages (``make drop-map``). Worst 1.52% on VDD and 1.00% on
  VSS at 126.0 mW (TT, workload activity, macros at their stated power).
* ``fsync_routed.png``: M2 to M7 of the GDS (``make routed-picture
  PICTURE_WIDTH=1200``).
