Whole sign-off run
==================

Run -18, release 1.3
--------------------

Run -18 is ``make gds THREADS=10`` from a clean checkout of commit 61d39e5
with an empty build folder (1 h 34 min), whose route-stage estimate takes M7
capacitance from a map of probe wires (``rc_fit.rst``). Its tree, routed
database, final DEF and netlist are byte for byte run -17's. On final-21,
side by side, ``signoff run signoff/fsync.toml -j 9 --record`` ended::

    SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures of final-20 (every timing report identical): setup +16.9
ps at SS, hold +6.0 ps at FF, +12.3 ps at TT and +24.8 ps at SS, clock slew
33.5 ps at TT, port skew 21.7 ps (``in_i0_q[4]``, 137 port registers of
clk), data slew 248 ps, IR drop 1.52% on VDD and 1.00% on VSS at 127.2 mW,
0 DRC and router violations, LVS, equivalence with the synthesised netlist
and with the RTL, crossings, gate-level simulation, coverage (99.8% and
99.5%) and mutants (29 of 30, 18 of 20, the same three survivors).
``signoff.csv`` holds its figures and ``signoff_worst_paths.txt`` its worst
paths. All eight of our checks passed::

    check-scan-shift: PASS 8_final.odb, 16 chains ... (18552 scan flops), 1322 shift cycles
    check-xprop: PASS 0 samples with an unknown output over 9100 core clocks (4948 valid, 2 with a frame flag, 129 replies)
    check-utilization: PASS floorplan 48.51% (target 48 +/- 1), final 52.16% (8_final.odb)
    check-slvt: PASS 8_final.odb: 0.2% SLVT (232 of 101044 cells, limit 25%; LVT 32819, RVT 67993)
    check-layers: PASS 8_final.odb: 21 M7 bands up to 3.968 um wide at 11.904 um pitch cover 1302 of 3949 tracks (33.0%), 82 strap keep-outs; signal M2-M7, clock M4-M7; ...
    check-port-skew: PASS 6_cts.odb: clk slow 137 registers, insertion 388.6 ps, spread 24.2 ps (limit 30); ...
    check-rc: PASS 7_route.odb: every layer that carries wire judged: ... M5 C -0.49% (277 nets), M5 R -1.61%, M6 C -1.39% (374 nets), M6 R +0.59%, M7 C -4.88% (2 nets), M7 R +3.85%; worst setup slack 24.32 ps estimated, 16.89 ps extracted
    check-margins: PASS slack lost/margin in ps: place->cts_start +36.6/45, cts->global_route_start +10.4/30, global_route->eco_start +7.3/20, eco->final +0.0/10, final->signoff +0.0/20

``make bench-outage`` passed (4,244,072 core clocks). The hand-off views
first built with 61d39e5 left the 82 keep-outs open in the LEF abstract
(``check-views`` then counted 103 open bands and passed, since it read every
M7 blockage as a band). Commits 2e7887c and c71e595 keep the keep-outs
covered in the abstract and make ``check-views`` read only blockages wider
than 1 um as bands; the views were rebuilt from final-21 with them and
``make check-views`` passed (21 open bands, 82 keep-outs covered, largest
port slack difference 0.00 ps at the constraints' load and 1.05 ps at
16 fF). The check fails on final-21 with the first abstract (M7 open over
2,129 um2 away from pins and bands). ``signoff/pending``'s row ``rc`` was
taken out after this run; the run read the file with it.

Run -17, the M7 keep-outs
-------------------------

Run -17 is ``make gds THREADS=10`` from a clean checkout of commit c7d9c26
with an empty build folder (1 h 32 min), whose route stage keeps signal
wires 0.16 um off the M7 supply straps and gives M7 one capacitance from
probe wires (``rc_fit.rst``). On its database final-20, side by side,
``signoff run signoff/fsync.toml -j 9 --record`` ended::

    SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +16.9 ps at SS, hold +6.0 ps at FF, +12.3 ps at TT and +24.8 ps
at SS, clock slew 33.5 ps at TT, port skew 21.7 ps (``in_i0_q[4]``), data
slew 248 ps, IR drop 1.52% on VDD and 1.00% on VSS at 127.2 mW, 101,044
cells, coverage 99.8% and 99.5%, mutants 29 of 30 and 18 of 20. Our checks
scan-shift, xprop, utilization, slvt, layers (82 strap keep-outs beside
the 21 bands), port-skew (24.2 ps at the tree) and margins (place to tree
36.6/45, tree to global route 10.4/30, global route to extraction 7.3/20)
passed; ``check-rc`` failed on M7 alone::

    check-rc: FAIL 7_route.odb: every layer that carries wire judged: ... M6 C -1.39% (374 nets), M6 R +0.59%, M7 C -10.46% (2 nets), M7 R +3.85%; worst setup slack 24.32 ps estimated, 16.89 ps extracted -- M7 capacitance -10.5%

so final-20 is not signed off. Its records (``signoff.csv``, worst paths,
pictures) were not kept in this folder; run -18 replaced them.
``make bench-outage`` and ``make views check-views`` were not run on it.

Run -16, release 1.2
--------------------

Run -16 is ``make gds THREADS=10`` from a clean checkout of commit b3c58e7
with an empty build folder (1 h 30 min), then, on its database final-19 and
side by side, ``signoff run signoff/fsync.toml -j 9 --record`` (22 min), our
own checks one by one, ``make bench-outage`` and ``make views check-views``.
The sign-off command ended::

    SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +15.2 ps at SS, hold +5.3 ps at FF, +12.4 ps at TT and +24.6 ps
at SS, clock slew 34.2 ps at TT, port skew 22.0 ps (``in_i0_q[4]``, 137
port registers of clk), data slew 242.4 ps, IR drop 1.52% on VDD and 1.00%
on VSS at 127.2 mW, 0 DRC and router violations, LVS, equivalence with the
synthesised netlist and with the RTL, crossings, gate-level simulation,
coverage (99.8% and 99.5%) and mutants (29 of 30, 18 of 20, the same three
survivors). ``signoff.csv`` holds its figures and ``signoff_worst_paths.txt``
its worst paths. All eight of our checks passed::

    check-scan-shift: PASS 8_final.odb, 16 chains ... (18552 scan flops), 1322 shift cycles
    check-xprop: PASS 0 samples with an unknown output over 9100 core clocks (4948 valid, 2 with a frame flag, 129 replies)
    check-utilization: PASS floorplan 48.51% (target 48 +/- 1), final 52.15% (8_final.odb)
    check-slvt: PASS 8_final.odb: 0.2% SLVT (231 of 101009 cells, limit 25%; LVT 32819, RVT 67959)
    check-layers: PASS 8_final.odb: 21 M7 bands up to 3.968 um wide at 11.904 um pitch cover 1302 of 3949 tracks (33.0%); signal M2-M7, clock M4-M7; ...
    check-port-skew: PASS 6_cts.odb: clk slow 137 registers, insertion 388.6 ps, spread 24.2 ps (limit 30); clk fast 137 registers, insertion 222.8 ps, spread 16.6 ps (limit 30); ctrl_clk slow 198 registers, insertion 113.1 ps, spread 5.9 ps (limit 30); ctrl_clk fast 198 registers, insertion 65.1 ps, spread 4.0 ps (limit 30)
    check-rc: PASS 7_route.odb: ... M5 C -1.75%, M5 R -1.34%, M6 C -1.64%, M6 R +0.49%; worst setup slack 24.63 ps estimated, 15.20 ps extracted ...
    check-margins: PASS slack lost/margin in ps: place->cts_start +36.6/45, cts->global_route_start +9.9/30, global_route->eco_start +9.2/20, eco->final +0.0/10, final->signoff +0.0/20

``make check-views`` passed (largest port slack difference 0.00 ps at the
constraints' load and 0.97 ps at 16 fF), and the long-outage case passed
(4,244,072 core clocks). The three rows of ``signoff/pending`` were taken out
after this run, since their checks pass on final-19; the run itself read
the file with them. The sign-off command then ran once more on final-19 from
a checkout of commit 919b3b6, with the emptied file (``signoff run
signoff/fsync.toml -j 8 --record``, 24 min): ``SIGNOFF PASS fsync: 28
passed``, with every recorded figure equal (``signoff.csv`` unchanged), and
``make check-margins`` after it gave the same margins.

Run -15, the current RTL
------------------------

Run -15 is ``make gds THREADS=10`` from a clean checkout of commit 3740fc2
with an empty build folder (1 h 42 min, peak 39.7 GB), then, on its
database final-18 and side by side, ``signoff run signoff/fsync.toml -j 9
--record``, our own checks one by one, ``make bench-outage`` and ``make views
check-views``. The sign-off command ended::

    SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +12.3 ps at SS, hold +5.5 ps at FF, clock slew 33.3 ps at TT,
port skew 37.8 ps (``in_i0_q[4]``, 137 port registers of clk), data slew
253.0 ps, IR drop 1.52% on VDD and 1.00% on VSS at 127.1 mW, 0 DRC and router
violations, LVS, equivalence with the synthesised netlist and with the RTL,
crossings, gate-level simulation, coverage (99.8% and 99.5%) and mutants (29
of 30, 18 of 20). ``signoff.csv`` holds its figures and
``signoff_worst_paths.txt`` its worst paths. ``make bench-outage`` and
``make check-views`` passed. Five of our eight checks passed and three
failed::

    check-port-skew: FAIL 6_cts.odb: clk slow 137 registers, insertion 365.8 ps, spread 32.1 ps (limit 30) ... in_i0_q[4]$_DFF_P_ arrives at 333.8 ps, 32.1 ps from the mean
    check-rc: FAIL 7_route.odb: ... M5 C +5.89% ... M6 C +6.85% ...; worst setup slack 25.08 ps estimated, 9.92 ps extracted -- M5 capacitance +5.9%; M6 capacitance +6.8%
    check-margins: FAIL slack lost/margin in ps: place->cts_start +56.5/45, cts->global_route_start +14.2/30, global_route->eco_start +15.1/20, eco->final +0.0/10, final->signoff +0.0/20

They are the rows of ``signoff/pending``, with their causes
(``functional.rst``). The equiv and rtl failures of run -14 on the
threshold test's registers did not come back after the test was rewritten
as one product and a plain comparison.

Run -12, release 1.1
--------------------

Run -12 is ``make signoff RECORD=1 THREADS=10`` from a clean checkout of
commit 40a9b33 with an empty build folder, start to end, beside the
locked limits. Synthesis to GDS took 91 minutes (route stage 64.4), and
rebuilt final-14 (``README.rst``): the same DEF, netlist and swap list, and
SPEF and GDS equal but for their dates. We call its database final-15. The
sign-off command ended::

    SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and recorded the same figures as final-14 (``signoff.csv`` is unchanged,
byte for byte). ``make checks`` passed all eight checks on final-15 with the
figures of final-14, and ``make check-views`` passed. The table of run -11
below holds for final-15 as well.

Run -11
-------

Run -11 is ``make signoff RECORD=1 THREADS=10`` in a clean checkout with an
empty build folder, whose flow changed while it ran (``route.rst``): the
stages from synthesis to GDS of final-13 come from commit d6caf6c. The
sign-off command on final-13 ended ``SIGNOFF FAIL`` with 27 groups passed,
on one item::

    FAIL  clocks       15 of 16 items passed, 1099 s
            fail port_skew/func/SS/clk: 0.052909 ns (at most 0.05), out_frame_q[0]$_SDFF_PP0_/CLK at 0.3057, mean 0.3586; 1 of 137 port registers over

The register hangs straight on a level-6 net of the register tree; the
flow's extraction had it 26.9 ps early, under the ECO stage's 30 ps target.
With the target at 20 ps (commits 79ece80 to 58330a7,
``flow/settings/eco_port_skew.tcl``), ``make gds THREADS=10`` in the same
build folder kept every stage up to routing (same inputs) and ran the ECO,
final and GDS stages again: the ECO made that net's driver one flavour
slower (one swap, no timing swap: setup +10.2 ps and hold +5.2 ps at FF in
the flow's extraction), which gave final-14. On final-14 the sign-off
command (``signoff run signoff/fsync.toml -j 10 --record``, beside ``make
checks THREADS=10`` and ``make views check-views THREADS=10``, the three
steps of ``make signoff``) took 23 minutes and ended::

    SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks`` on final-14 passed all eight checks; ``check-margins``,
which reads the sign-off report, was run again once the sign-off run had
written it. ``make check-views`` passed. Its figures are in ``signoff.csv``
and its worst paths in ``signoff_worst_paths.txt``.

=========================  ===================  ===================
Figure                     final-12 (run -10)   final-14 (run -11)
=========================  ===================  ===================
Setup, SS                  +10.2 ps             +10.2 ps
Hold, FF / TT / SS         +3.2 / +11.2 /       +5.2 / +11.5 /
                           +15.4 ps             +20.5 ps
Clock slew, TT             43.1 ps              34.8 ps
Port skew of clk, SS       42.8 ps              44.8 ps
Data slew, SS              305.3 ps             240.4 ps
Static IR drop, VDD / VSS  1.52% / 1.00%        1.51% / 1.01%
Power (TT, workload)       125.4 mW             125.6 mW
Cells                      98,013               98,952
Wire                       467.1 mm             463.1 mm
Utilization                51.14%               51.36%
SLVT cells                 138                  90
=========================  ===================  ===================

Run -10
-------

Run -10 is ``make signoff RECORD=1 THREADS=10`` from a clean checkout of
commit c6dbe3a with an empty build folder. Its flow builds one clock trunk
for gates and registers (``route.rst``). It built final-11 from synthesis
to GDS, and the sign-off command on final-11 ended ``SIGNOFF FAIL`` with 27
groups passed. The one failed item was the port skew of clk at SS::

    FAIL  clocks       15 of 16 items passed, 983 s
            fail port_skew/func/SS/clk: 0.050446 ns (at most 0.05), u_fly.history[6][0]$_DFF_P_/CLK at 0.2929, mean 0.3433; 1 of 141 port registers over

The register is the last flop of scan chain 12, behind the history gate.
Commit 33ec5ae adds a step to the ECO stage that makes the leaf driver of a
port register more than 30 ps from its clock's mean one flavour slower or
faster (11 leaf drivers here), and makes ``check-port-skew`` count the scan
chain ends as sign-off does. ``make signoff RECORD=1 THREADS=10`` then ran
again in the same build folder with 33ec5ae. The stages up to routing have
the same inputs in both commits and were kept; the ECO, final and GDS
stages ran again and gave final-12 (setup +10.2 ps, hold +6.3 ps at FF in
the flow's extraction, as before the new step). The sign-off command took
27 minutes on ten cores and ended ``SIGNOFF PASS`` with 28 groups passed.
Its figures are in ``signoff.csv`` and its worst paths in
``signoff_worst_paths.txt``.

Against final-10 of the release:

=========================  ===================  ===================
Figure                     final-10             final-12
=========================  ===================  ===================
Verdict                    PASS, 28 passed      PASS, 28 passed
Setup, SS                  +10.0 ps             +10.2 ps
Hold, FF / TT / SS         +5.6 / +14.0 /       +3.2 / +11.2 /
                           +25.9 ps             +15.4 ps
Clock slew at TT           31.1 ps              43.1 ps
Port skew of clk, SS       n/r                  42.8 ps
Clock latency of clk, SS   n/r                  343.3 ps
Data slew, worst           292.4 ps at SS       305.3 ps at SS
Cells routed               99,737               98,013
Cell area                  15,025 um2           14,889 um2
Wire length                470.0 mm             467.1 mm
IR drop VDD / VSS          1.52% / 1.00%        1.52% / 1.00%
Power                      126.0 mW             125.4 mW
=========================  ===================  ===================

n/r: not read from the release's report. The command's own lines on
final-12 (notes left out)::

    signoff 1.6d: fsync (block, asap7); logs in build/signoff/fsync
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  bench        16 of 16 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 127 s
    PASS  crossings    7 of 7 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  placement    4 of 4 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 491 s
    PASS  lvs          7 of 7 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 632 s
    PASS  grid         7 of 7 items passed, 669 s
    PASS  macros       7 of 7 items passed, 690 s
    PASS  parasitics   3 of 3 items passed, 718 s
    PASS  electrical   13 of 13 items passed, 719 s
    PASS  slack        42 of 42 items passed, 727 s
    PASS  corners      11 of 11 items passed, 727 s
    PASS  power        4 of 4 items passed, 728 s
    PASS  drc          3 of 3 items passed, 1063 s
    PASS  exceptions   3 of 3 items passed, 1079 s
    PASS  constrained  19 of 19 items passed, 1080 s
    PASS  clocks       16 of 16 items passed, 1080 s
    PASS  sdc          21 of 21 items passed, 1080 s
    PASS  ir           2 of 2 items passed, 1134 s
    PASS  rtl          7 of 7 items passed, 1237 s
    PASS  routing      6 of 6 items passed, 1618 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=2 bench_latency_cycles=2064 bench_latency_spread_cycles=0 synth_cells=92117 die_area_um2=42578 core_area_um2=40423 cell_area_um2=14889 wire_length_um=4.6707e+05 power_mw=125.43 period_ns=1 setup_slack_ns=0.01016 hold_slack_ns=0.003154 timed_endpoints=73822 exceptions=9 excepted_endpoints=648 max_delays_ns=13.5
    SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks on final-12 (``make checks``) are listed in the README; rc,
margins and port-skew fail, as ``signoff/pending`` records, and ``make
signoff`` exited with status 2 for them. The hand-off views of final-12
passed ``make check-views`` (largest port slack difference 0.00 ps at the
constraints' load and 1.07 ps at 16 fF). The second ``make signoff`` took
62 minutes.

Release run
-----------

Run -9 is the release run. ``make signoff RECORD=1 THREADS=10`` ran from a
clean checkout of commit 76f208f with an empty build folder, start to end.
76f208f differs from beaed4d (run -8, below) only in ``signoff/pending``,
where it drops the six data slew rows. Every stage report, the ECO's swap
list, the final DEF and the netlist came out identical to run -8's, so its
final database is final-10 again. The sign-off command took 27 minutes on
ten cores, and its figures equal run -8's (``signoff.csv`` held them until
run -10).

The verdict was ``SIGNOFF PASS`` with 28 groups passed. Our own checks that
followed gave the same lines as on run -8 (6 of 8 pass; ``rc`` and
``margins`` fail, below). The command's own lines (the notes on the
surviving mutants left out)::

    signoff 1.6d: fsync (block, asap7); logs in build/signoff/fsync
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  bench        16 of 16 items passed, 56 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 142 s
    PASS  crossings    7 of 7 items passed, 159 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 179 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  coverage     3 of 3 items passed, 231 s
            note: 78 points in constant functions, or in code that constants switch off, are not counted
    PASS  placement    4 of 4 items passed, 427 s
    PASS  grid         7 of 7 items passed, 476 s
    PASS  power        4 of 4 items passed, 538 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  lvs          7 of 7 items passed, 580 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  gatesim      24 of 24 items passed, 609 s
    PASS  macros       7 of 7 items passed, 643 s
    PASS  parasitics   3 of 3 items passed, 716 s
    PASS  electrical   13 of 13 items passed, 717 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      11 of 11 items passed, 726 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        42 of 42 items passed, 726 s
            note: paths that touch fakeram7_256x32 are estimates: the timing views are typical only
    PASS  mutants      2 of 2 items passed, 921 s
    PASS  ir           2 of 2 items passed, 942 s
            note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 11 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1040 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
            note: 53490 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 1090 s
    PASS  constrained  19 of 19 items passed, 1091 s
            note: timed by set_max_delay alone, with no port budget: ctrl_rst_n, rst_n
    PASS  clocks       16 of 16 items passed, 1091 s
    PASS  sdc          21 of 21 items passed, 1091 s
    PASS  rtl          7 of 7 items passed, 1120 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 247 of 55386 compare points rest on 20000 random cycles (u_corr.product_aa[1][10], u_corr.product_aa[1][11], u_corr.product_aa[1][12] and 244 more)
    PASS  routing      6 of 6 items passed, 1610 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=2 bench_latency_cycles=2064 bench_latency_spread_cycles=0 synth_cells=92117 die_area_um2=42578 core_area_um2=40423 cell_area_um2=15025 wire_length_um=4.7003e+05 power_mw=125.99 period_ns=1 setup_slack_ns=0.010025 hold_slack_ns=0.005618 timed_endpoints=73822 exceptions=9 excepted_endpoints=648 max_delays_ns=13.5
    SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run -8
------

Run -8 was the first clean run. ``make signoff RECORD=1 THREADS=10`` ran from a
clean checkout of commit beaed4d with an empty build folder. It built the
flow from synthesis to GDS (final-10, RTL of 13d4e23), then ran the sign-off
command on final-10 in both modes (func, shift) with every group, then our
own checks and the hand-off views. Its figures were in ``signoff.csv`` until
run -10. The command took 25 minutes on ten cores.

The verdict was ``SIGNOFF FAIL`` with 26 groups passed. The one failed group,
electrical, failed only on its six pending rows. No data pin is over the
slew limit any more (worst 292.4 ps at SS against 320 ps), and the command
fails a pending row under which nothing fails. The rows were removed in the
next commit (76f208f). The lock group was not applicable in this run,
because no locked limits were found beside its checkout (its line is
shortened below).


Groups
~~~~~~

The command's own lines (the notes on the surviving mutants left out; they
are below)::

    signoff 1.6d: fsync (block, asap7); logs in build/signoff/fsync
    N/A   lock         (no locked limits beside the checkout, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  bench        16 of 16 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 124 s
    PASS  crossings    7 of 7 items passed, 149 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 163 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  coverage     3 of 3 items passed, 211 s
            note: 78 points in constant functions, or in code that constants switch off, are not counted
    PASS  grid         7 of 7 items passed, 305 s
    PASS  parasitics   3 of 3 items passed, 507 s
    FAIL  electrical   13 of 19 items passed, 507 s
            fail pending/slew/func/SS: nothing fails under the pending row fsync:electrical:slew/func/SS: remove the row
            fail pending/slew/func/TT: nothing fails under the pending row fsync:electrical:slew/func/TT: remove the row
            fail pending/slew/func/FF: nothing fails under the pending row fsync:electrical:slew/func/FF: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row fsync:electrical:slew/shift/SS: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row fsync:electrical:slew/shift/TT: remove the row
            fail pending/slew/shift/FF: nothing fails under the pending row fsync:electrical:slew/shift/FF: remove the row
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 512 s
            note: paths that touch fakeram7_256x32 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 512 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      24 of 24 items passed, 525 s
    PASS  placement    4 of 4 items passed, 536 s
    PASS  macros       7 of 7 items passed, 544 s
    PASS  lvs          7 of 7 items passed, 574 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        4 of 4 items passed, 656 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  mutants      2 of 2 items passed, 728 s
    PASS  exceptions   3 of 3 items passed, 869 s
    PASS  constrained  19 of 19 items passed, 870 s
            note: timed by set_max_delay alone, with no port budget: ctrl_rst_n, rst_n
    PASS  clocks       16 of 16 items passed, 870 s
    PASS  sdc          21 of 21 items passed, 870 s
    PASS  drc          3 of 3 items passed, 966 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
            note: 53490 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1002 s
            note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 11 pin shapes on M9
    PASS  rtl          7 of 7 items passed, 1124 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 247 of 55386 compare points rest on 20000 random cycles (u_corr.product_aa[1][10], u_corr.product_aa[1][11], u_corr.product_aa[1][12] and 244 more)
    PASS  routing      6 of 6 items passed, 1473 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=2 bench_latency_cycles=2064 bench_latency_spread_cycles=0 synth_cells=92117 die_area_um2=42578 core_area_um2=40423 cell_area_um2=15025 wire_length_um=4.7003e+05 power_mw=125.99 period_ns=1 setup_slack_ns=0.010025 hold_slack_ns=0.005618 timed_endpoints=73822 exceptions=9 excepted_endpoints=648 max_delays_ns=13.5
    SIGNOFF FAIL fsync (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Against final-9
~~~~~~~~~~~~~~~

=========================  ===================  ===================
Figure                     final-9              final-10
=========================  ===================  ===================
Verdict                    OPEN, 27 passed      FAIL, 26 passed (stale
                                                pending rows only)
Setup, SS                  +10.5 ps             +10.0 ps
Hold, FF                   +6.5 ps              +5.6 ps
Hold, SS                   +17.2 ps             +25.9 ps
Clock slew at TT           30.3 ps              31.1 ps
Data slew, worst           365.9 ps at FF,      292.4 ps at SS,
                           49 pins over 320     none over 320
Cells placed / routed      88,807 / 98,346      90,912 / 99,737
Cell area                  14,827 um2           15,025 um2
Wire length                462.5 mm             470.0 mm
IR drop VDD / VSS          1.52% / 1.00%        1.52% / 1.00%
Power                      126.0 mW             126.0 mW
Mutants                    28/30, 18/20         29/30, 18/20
RTL points on random       249 of 55,386        247 of 55,386
cycles
=========================  ===================  ===================

Misses and notes
~~~~~~~~~~~~~~~~

* ``electrical`` has no slew or capacitance miss on final-10. The fanout
  limit of 32 loads in every repair split the nets of 47 to 132 loads that
  broke the slew limit on final-9 (``route.rst``). The six failing items are
  the stale pending rows.
* ``rtl`` passes, with 247 of 55,386 compare points resting on 20,000
  random cycles rather than a proof.
* ``mutants`` passes with three survivors (29 of 30 with one proved
  equivalent, 18 of 20), the ones argued in ``mutants.rst``.
* Own checks (``make checks``): scan-shift, xprop, utilization, slvt, layers
  and port-skew pass. ``rc`` fails on worst-path slack alone (20.08 ps
  estimated against -0.56 ps extracted, 0.64 ps over the 20 ps bar); every
  layer is within its bars (``rc_fit.rst``). ``margins`` fails: slack lost
  against each stage's written margin in ps is place to clock tree
  +64.4/20, clock tree to global route +28.2/30, global route to extraction
  +20.7/20, ECO to final +0.0/10 and final to sign-off 0.0/20. Both are rows
  in ``signoff/pending``.
* The ECO stage's own summary (``eco_summary.txt``) reads a TNS of
  -520.9 ps with a WNS of +10.0 ps. The final stage, on the same swaps in a
  new session, reads TNS 0 and WNS +10.0 ps, and so does the sign-off
  command, so the ECO session's total is stale after its swaps. Only the
  summary line is affected.

Worst paths and maps
~~~~~~~~~~~~~~~~~~~~

These files now come from final-12 and its sign-off run (run -10); those of
final-10 are in the history of the repository.

* ``signoff_worst_paths.txt``: worst setup and hold path of each mode and
  corner, from the run's timing reports (``scripts/records/worst_paths.py``).
  Setup at SS: +10.2 ps (func, ``u_hdr.best_high[5]`` to
  ``u_hdr.size_bit``). Hold at FF: +3.2 ps (the input port ``in_i1[3]`` to
  its port register).
* ``routing_map.png`` and ``routing_map.txt``: routed track use per 5 um tile
  and layer (``make routing-map``). No tile is over 80% on any layer; the
  fullest is M4 at 53.0%.
* ``drop_map.png`` and ``drop_map.txt``: static drop per 5 um tile from the
  run's node voltages (``make drop-map``). Worst 1.52% on VDD at the lane 1
  bank 7 macro and 0.99% on VSS at 125.4 mW (TT, workload activity, macros
  at their stated power).
* ``fsync_routed.png``: M2 to M7 of the GDS (``make routed-picture
  PICTURE_WIDTH=1200``), and ``fsync_small.png`` at 600 pixels for the
  README.
