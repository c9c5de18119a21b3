Whole sign-off run
==================

``signoff run signoff/fsync.toml -j 10 --record`` on the final database of
run final-8 (routing of run -6 with the flow of 6a81a86, ECO and final
stages of commit 3a0e04d, GDS streamed by ``make gds``), both modes (func,
shift), every group. Its figures are in ``signoff.csv`` as the command
recorded them. The verdict was ``SIGNOFF FAIL``, with 25 groups passed,
clocks failed, and rtl and electrical open on their pending rows. It took
about 35 minutes on ten cores. The clock slew miss was then given its
pending rows, and ``--only clocks,electrical`` with its own output folder
was run again to confirm them (below).

The project's own checks ran on the same database (``make checks``; margins
after the run, since it reads the run's report).

Groups
------

The command's own lines (the notes on the two surviving mutants left out;
they are in ``mutants.rst``)::

    signoff 1.6d: fsync (block, asap7); logs in build/signoff/fsync
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  bench        16 of 16 items passed, 81 s
    PASS  design       14 of 14 items passed, 83 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 232 s
            note: 78 points in constant functions, or in code that constants switch off, are not counted
    PASS  crossings    7 of 7 items passed, 240 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 262 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  gatesim      24 of 24 items passed, 606 s
    PASS  lvs          7 of 7 items passed, 647 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        4 of 4 items passed, 874 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  parasitics   3 of 3 items passed, 906 s
    OPEN  electrical   7 of 13 items passed, 906 s
            fail slew/func/SS: 27 pins over; worst _132000_/A 0.3406 ns (at most 0.32), _132014_/A1 0.3404 ns (at most 0.32) [open: 31 pins over the 320 ps slew limit at SS (27 at TT, 31 at FF), the worst 351 ps, all loads of one placement buffer (place8412) whose net extraction makes slower than the route stage's repair estimated. The ECO stage can only swap threshold flavours (one swap, 31 to 27 pins in the flow's view); the fix is a slew margin in the route stage's repair_design, or rebuffering in an ECO that routes new cells.]
            fail slew/func/TT: 26 pins over; worst _132000_/A 0.3399 ns (at most 0.32), _132014_/A1 0.3397 ns (at most 0.32) [open: the same net as slew/func/SS, 27 pins.]
            fail slew/func/FF: 27 pins over; worst _132000_/A 0.3553 ns (at most 0.32), _132014_/A1 0.3551 ns (at most 0.32) [open: the same net as slew/func/SS, 31 pins.]
            fail slew/shift/SS: 27 pins over; worst _132000_/A 0.3406 ns (at most 0.32), _132014_/A1 0.3404 ns (at most 0.32) [open: the same net and pins as slew/func/SS, in shift mode.]
            fail slew/shift/TT: 26 pins over; worst _132000_/A 0.3399 ns (at most 0.32), _132014_/A1 0.3397 ns (at most 0.32) [open: the same net and pins as slew/func/TT, in shift mode.]
            fail slew/shift/FF: 27 pins over; worst _132000_/A 0.3553 ns (at most 0.32), _132014_/A1 0.3551 ns (at most 0.32) [open: the same net and pins as slew/func/FF, in shift mode.]
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 913 s
            note: paths that touch fakeram7_256x32 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 913 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  grid         7 of 7 items passed, 1007 s
    PASS  mutants      2 of 2 items passed, 1039 s
            note: all: set aside by rule, without proof, and redrawn: 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  macros       7 of 7 items passed, 1148 s
    PASS  drc          3 of 3 items passed, 1270 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 54945 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1277 s
            note: static, with ideal supplies: VSS over its 10 pin shapes on M9; VDD over its 10 pin shapes on M9
    PASS  exceptions   3 of 3 items passed, 1355 s
    PASS  constrained  19 of 19 items passed, 1356 s
            note: timed by set_max_delay alone, with no port budget: ctrl_rst_n, rst_n
    FAIL  clocks       14 of 16 items passed, 1356 s
            fail slew/func/TT: 71.182 ps (at most 60), u_hdr.magnitude_low[17]$_DFF_P_/CLK; 21 of 18068 pins over
            fail slew/shift/TT: 71.182 ps (at most 60), u_hdr.magnitude_low[17]$_DFF_P_/CLK; 21 of 18068 pins over
    PASS  sdc          21 of 21 items passed, 1356 s
    OPEN  rtl          4 of 6 items passed, 1667 s
            fail registers: 2509 of 16566 registers' next states differ from the RTL: u_fly.queue_addr[1][0], u_fly.queue_addr[1][10], u_fly.queue_addr[1][1], u_fly.queue_addr[1][2], u_fly.queue_addr[1][3] and 2504 more [open: on the clock-tree database of run -6, 1,710 RTL registers and 1,586 netlist flops had no partner, because synthesis widens unpacked arrays into wide memory words before mapping them to flops, so flop names do not follow the RTL's elements (runs/rtl_check.rst). Mapping the arrays to flops before synthesis paired every register on a scanned trial netlist, with no register difference; that change is not yet run to GDS.]
            fail macros: 16 of 688 macro inputs differ from the RTL: u_dbuf.u_lane1_bank7.u_macro/ce_in, u_dbuf.u_lane1_bank7.u_macro/we_in, u_dbuf.u_lane1_bank6.u_macro/ce_in, u_dbuf.u_lane1_bank6.u_macro/we_in, u_dbuf.u_lane1_bank5.u_macro/ce_in and 11 more [open: the enables (ce_in, we_in) of the eight lane-1 buffer macros are among the unproved points, behind the same unpaired registers as fsync:rtl:registers.]
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: 1710 registers of the RTL have no partner: u_fly.queue_modcod[2][4], u_fly.queue_modcod[2][3], u_fly.queue_modcod[2][2], u_fly.queue_modcod[2][1], u_fly.queue_modcod[2][0] and 1705 more
            note: 1586 registers of the final netlist have no partner: _157275_, _157276_, _157277_, _157278_, _157279_ and 1581 more
            note: all points that are not proved: build/signoff/fsync/rtl/points.txt
    PASS  routing      6 of 6 items passed, 2048 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=2 bench_latency_cycles=2064 bench_latency_spread_cycles=0 synth_cells=91896 die_area_um2=41778 core_area_um2=40423 cell_area_um2=14845 wire_length_um=4.399e+05 power_mw=126.3 period_ns=1 setup_slack_ns=0.01098 hold_slack_ns=0.001369 timed_endpoints=74042 exceptions=9 excepted_endpoints=648 max_delays_ns=13.5
    SIGNOFF FAIL fsync (not signed off): 25 passed; failed: clocks; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Misses
------

Each miss is a row in ``signoff/pending``.

* ``clocks``: clock slew 71.2 ps against 60 ps at TT on 21 of 18,068 clock
  pins, both modes (worst at ``u_hdr.magnitude_low[17]``). The flow now
  builds and repairs the tree to a 50 ps target, which halved the misses'
  excess against final-4 (84.7 ps on 22 pins) but did not clear them. The
  target is not enforced: in the flow's own extraction the worst pin reads
  107.9 ps at SS behind ``clkbuf_leaf_474_clk_regs`` (BUFx8, 13 sinks), and
  the flow's slew check counts no clock pin over 50 ps.
* ``electrical``: 27 load pins of one placement buffer over the 320 ps
  data slew limit (worst 340.6 ps at SS, 355.3 ps at FF), both modes. The
  ECO stage swapped that buffer to a faster flavour, which took four pins
  off the list; a stronger or second buffer needs placement and routing.
* ``rtl``: 2,509 register next states and 16 macro enables differ in the
  comparison, where 1,710 RTL registers and 1,586 netlist flops have no
  partner. The cause is the flop naming of unpacked arrays, and a synthesis
  change that pairs every register is described in ``rtl_check.rst``. It is
  not yet run to GDS. gatesim (the bench on both netlists) and equiv pass.
* Own checks (``make checks``): ``rc`` fails on M2 and M3 resistance and M5
  capacitance (``rc_fit.rst``); scan-shift, xprop, utilization, slvt,
  layers, port-skew and margins pass. Margins, slack lost against each
  stage's written margin in ps: place to clock tree -5.8/20, clock tree to
  route +18.7/30, route to final -0.8/10, final to sign-off +0.0/20.

With the clock slew rows added, ``signoff run signoff/fsync.toml --only
clocks,electrical -j 4`` with its own output folder on the same database
reported::

    OPEN  electrical   7 of 13 items passed, 509 s
    OPEN  clocks       14 of 16 items passed, 870 s
    SIGNOFF PARTIAL fsync (not signed off): 0 passed; open: clocks, electrical; ...

Worst paths and maps
--------------------

* ``signoff_worst_paths.txt``: worst setup and hold path of each mode and
  corner, from the run's timing reports (``scripts/records/worst_paths.py``).
  Setup at SS: +11.0 ps (func, decoder CORDIC ``u_hdr.u_angle_b.y[25]``),
  hold at SS: +1.4 ps (``scan_in[3]`` to the first flop of its chain).
* ``routing_map.png`` and ``routing_map.txt``: routed track use per 5 um tile
  and layer (``make routing-map``). Peak 57.5% on M4, 47.5% on M3.
* ``drop_map.png`` and ``drop_map.txt``: static drop per 5 um tile from the
  run's node voltages (``make drop-map``). Worst 1.50% on VSS and 1.09% on
  VDD, both at the east edge next to a buffer macro, at 126.3 mW (TT,
  workload activity, macros at their stated power).
* ``fsync_routed.png``: M2 to M7 of the GDS (``make routed-picture``).
