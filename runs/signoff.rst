Whole sign-off run
==================

``signoff run signoff/fsync.toml -j 10 --record`` on the final database of
run final-4 (flow of commit d1e9776, GDS streamed by ``make gds``), both
modes (func, shift), every group. Its figures are in ``signoff.csv`` as the
command recorded them; its verdict line was ``SIGNOFF FAIL fsync (not signed off): 24 passed; failed: rtl, structure, slack, clocks``. It took 70 minutes on ten cores. The project's own checks
ran beside it (``make checks``; margins after it, since it reads the run's
report).

Groups
------

The command's own lines (the notes on the three surviving mutants left out;
they are in ``mutants.rst``)::

    signoff 1.6d: fsync (block, asap7); logs in /var/cache/fsync/build/signoff/fsync
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 102 s
    PASS  size         2 of 2 items passed, 119 s
    PASS  bench        16 of 16 items passed, 137 s
    FAIL  structure    4 of 6 items passed, 156 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[8]
            fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": hold11910.A, hold15901.A
    PASS  coverage     3 of 3 items passed, 200 s
            note: 73 points in constant functions, or in code that constants switch off, are not counted
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 535 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  crossings    7 of 7 items passed, 975 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  gatesim      24 of 24 items passed, 984 s
    PASS  placement    4 of 4 items passed, 1015 s
    PASS  mutants      2 of 2 items passed, 1096 s
    PASS  grid         7 of 7 items passed, 1164 s
    PASS  macros       7 of 7 items passed, 1175 s
    PASS  lvs          7 of 7 items passed, 1311 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        4 of 4 items passed, 1403 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  electrical   13 of 13 items passed, 1487 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1493 s
    FAIL  slack        40 of 42 items passed, 1503 s
            fail hold/func/FF: -0.002385 ns (at least 0), scan_in[0] to u_corr.g_delay[1].g_lane[1].line_im[0][80]$_DFF_P_/SI; 1 of 33129 endpoints miss, by 0.002385 ns in all
            fail hold/shift/FF: -0.002385 ns (at least 0), scan_in[0] to u_corr.g_delay[1].g_lane[1].line_im[0][80]$_DFF_P_/SI; 1 of 33129 endpoints miss, by 0.002385 ns in all
            note: paths that touch fakeram7_256x32 are estimates: the timing views are typical only
            note: the worst paths are in /var/cache/fsync/build/signoff/fsync/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      11 of 11 items passed, 1503 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  ir           2 of 2 items passed, 2091 s
            note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 10 pin shapes on M9
    PASS  exceptions   3 of 3 items passed, 2102 s
    PASS  constrained  19 of 19 items passed, 2104 s
            note: timed by set_max_delay alone, with no port budget: ctrl_rst_n, rst_n
    FAIL  clocks       14 of 16 items passed, 2104 s
            fail slew/func/TT: 84.687 ps (at most 60), u_rot.g_turn[0].u_turn.ic_high[8]$_DFF_P_/CLK; 22 of 16214 pins over
            fail slew/shift/TT: 84.687 ps (at most 60), u_rot.g_turn[0].u_turn.ic_high[8]$_DFF_P_/CLK; 22 of 16214 pins over
    PASS  sdc          21 of 21 items passed, 2104 s
    PASS  drc          3 of 3 items passed, 2460 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 51365 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 2890 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  rtl          4 of 6 items passed, 4206 s
            fail registers: 2470 of 15325 registers' next states differ from the RTL: rd_frame, rd_pilot, u_fly.blocks_left, chain_restart, corr_c1_l0_im[0] and 2465 more
            fail macros: 16 of 688 macro inputs differ from the RTL: u_dbuf.u_lane1_bank7.u_macro/ce_in, u_dbuf.u_lane1_bank7.u_macro/we_in, u_dbuf.u_lane1_bank6.u_macro/ce_in, u_dbuf.u_lane1_bank6.u_macro/we_in, u_dbuf.u_lane1_bank5.u_macro/ce_in and 11 more
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: 1131 registers of the RTL have no partner: u_fly.queue_last[3][10], u_fly.queue_last[2][10], u_fly.queue_lane[3], u_fly.queue_lane[2], u_fly.queue_lane[1] and 1126 more
            note: 976 registers of the final netlist have no partner: _146551_, _146552_, _146553_, _146554_, _146555_ and 971 more
            note: all points that are not proved: /var/cache/fsync/build/signoff/fsync/rtl/points.txt
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=2064 bench_latency_spread_cycles=0 bench_symbols_per_cycle=2 synth_cells=84940 die_area_um2=39643 core_area_um2=38323 cell_area_um2=13672 wire_length_um=4.1752e+05 power_mw=126.14 period_ns=1 setup_slack_ns=0.027007 hold_slack_ns=-0.002385 timed_endpoints=66494 exceptions=9 excepted_endpoints=644 max_delays_ns=13.5
    SIGNOFF FAIL fsync (not signed off): 24 passed; failed: rtl, structure, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Misses
------

Each miss is a row in ``signoff/pending``.

* ``structure``: ``scan_in[0]`` and ``scan_in[8]`` unread, ``hold11910.A``
  and ``hold15901.A`` undriven. Timing-driven global placement
  (``global_placement -timing_driven``) left a buffer with no load on the
  nets of these two ports (``wire2848``, ``wire6910``; its repair reported
  2,850 buffers inserted and 2,848 gcells deleted). The scan stitching saw
  a port net with another load and gave the port a new net
  (``scan_in[0]_port``), so the dead net keeps the port's name. In the
  database each chain is whole (``PIN scan_in[0]`` to ``hold11910`` to the
  port buffer to the first flop), but the written netlist reads each port
  only into the dead buffer. Fix: remove buffers without loads before
  stitching. ``make check-scan-shift`` fails on chains 0 and 8 for the same
  reason; the other 14 chains shift clean.
* ``slack``: hold -2.4 ps at FF in both modes on one of 33,129 endpoints,
  ``scan_in[0]`` to the first flop of chain 0. The ECO stage repaired this
  kind of path (33 endpoints, worst -2.7 ps, 30 buffers) but its detailed
  route was stopped (runs/route.rst).
* ``clocks``: clock slew 84.7 ps against 60 ps at TT on 22 of 16,214 clock
  pins, both modes (worst at ``u_rot.g_turn[0].u_turn.ic_high[8]``). The
  flow builds and repairs the tree with no clock slew target of its own.
* ``rtl``: 2,470 of 15,325 registers and 16 macro enables differ in the
  check's comparison with the RTL, while 1,131 RTL registers and 976 netlist
  registers have no partner, so the proof is incomplete. gatesim (the bench
  on both netlists) and equiv pass; whether the differences are real is not
  settled.
* Own checks (``make checks``): ``scan-shift`` fails on chains 0 and 8 (same
  cause as structure); ``rc`` fails (global-route capacitance per layer 12%
  to 69% above extraction, resistance up to 49%; worst-path slack within
  16.8 ps); xprop, utilization, slvt, layers, port-skew and margins pass.
  Margins, slack lost against each stage's written margin in ps:
  place to clock tree -5.9/20, clock tree to route +19.4/30, route to final
  -16.8/10, final to sign-off 0.0/20.

Worst paths and maps
--------------------

* ``signoff_worst_paths.txt``: worst setup and hold path of each mode and
  corner, from the run's timing reports (``scripts/records/worst_paths.py``).
  Setup at SS: +27.0 ps (func), hold at FF: -2.4 ps (both modes).
* ``routing_map.png`` and ``routing_map.txt``: routed track use per 5 um tile
  and layer (``make routing-map``).
* ``drop_map.png`` and ``drop_map.txt``: static drop per 5 um tile from the
  run's node voltages (``make drop-map``).
* ``fsync_routed.png``: M2 to M7 of the GDS (``make routed-picture``).
