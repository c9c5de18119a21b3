Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties,
on clk unless noted. Hold is the worst hold slack at the fast corner; before
the clock tree it is taken with ideal clocks and is not a result. Cell area
leaves out the 16 macros (5,617.9 um2). Cells leave out taps and end caps.
The runs ending in -2 are one run of the flow on the frozen RTL with the flow
of commit d2a051a: ``make gds THREADS=6`` through the clock tree, then the
route stage's script at ten threads. Detailed routing was stopped in its
second pass; its DRC figure is the router's count after the first pass.
The runs ending in -3 are one run of ``make gds THREADS=10`` with the flow of
commit d1e9776 (its place and clock-tree stages were unchanged from
1159df5); groute-3 is after the route stage's repair (-31.1 ps before it).
droute-3 stopped in fill after reaching 0 violations, and the route stage
ran again on cts-3's database with the same passes; final-4 is the final
stage on that routed database, with the flow's own extraction. The whole
sign-off run on final-4 is ``signoff.rst``.
The runs ending in -5 are one run of ``make gds THREADS=10`` with the flow
of commit 6a81a86 on the RTL of a7528be. It was stopped at the start of
detailed routing when the RTL moved to d069bd3, and its report files were
not kept, so only the figures below, read off the logs during the run,
remain (n/r where a figure was not read). groute-5 is after the route stage's repair (+12.0 ps before it as
well, against -31.1 ps in groute-3, which is the effect of the fitted wire
RC in ``rc_fit.rst``).
The runs ending in -6 are one run of ``make gds THREADS=10`` with the flow
of 6a81a86 on the RTL of d069bd3 (tree ff4439e); groute-6 is after the route
stage's repair (+1.2 ps before it). final-6 is the final stage on the routed
database. final-7 is the same routed database after the ECO stage of commit
0c3a36f (threshold swaps only) and the final stage again; its database had
lost the router's patches in the ECO stage's extraction, and it was
replaced by final-8, where the final stage applies the ECO's swap list to
the routed database (commit 3a0e04d, ``route.rst``).
The runs ending in -7 are one run of ``make gds THREADS=10`` on the RTL of
13d4e23 (core reset through a registered copy for each unit) with the flow of
commit 8c104ef, from an empty build folder. Its place and clock-tree stages
ran with the flow of adcd880, which 8c104ef leaves unchanged for them, and
the route stage was started twice before the run that counts (stopped to
add the via fit, then to lower a hold margin whose repair made no step in
30 minutes; ``route.rst``). cts-7 is after the tree's repair (-44.9 ps
and -87.0 ps hold at FF before it), groute-7 after the route stage's repair
(+5.6 ps and +0.5 ps hold before it). final-9 is its ECO and final stages
(-5.6 ps before the ECO's swaps), with the flow of the commit that narrowed
the clock slew check to the sink pins; the whole sign-off run on final-9 is
``signoff.rst``.
The runs ending in -8 are the release run: ``make signoff RECORD=1
THREADS=10`` from a clean checkout of commit beaed4d with an empty build
folder, on the same RTL (13d4e23). Its flow adds a fanout limit of 32 loads
to every repair, the route stage's M3 capacitance factor and a route setup
margin of 20 ps. cts-8 is after the tree's repair (-34.1 ps and -74.1 ps
hold at FF before it), groute-8 after the route stage's repair (+1.5 ps and
-5.0 ps hold before it), and final-10 after the ECO's 177 swaps (-0.6 ps
before them). The whole sign-off run on final-10 is ``signoff.rst``.
Run -9 is the release run, the same command from a clean checkout of
76f208f, which differs from beaed4d only in ``signoff/pending``. Each of its
stage reports, the ECO's swap list, the final DEF and the netlist equal run
-8's, so it has no rows of its own. Its sign-off on final-10 ended
``SIGNOFF PASS`` (``signoff.rst``).
The runs ending in -10 are ``make signoff RECORD=1 THREADS=10`` from a clean
checkout of commit c6dbe3a with an empty build folder, on the same RTL. Its
flow differs from run -9's only in the clock tree stage, which builds one
trunk for the clock gates and the registers (``route.rst``). place-10
equals place-8. cts-10 is after the tree's repair (+15.8 ps and -65.9 ps
hold at FF before it), groute-10 after the route stage's repair (+7.1 ps
and -0.2 ps hold before it), and final-11 after the ECO's 198 swaps
(-2.4 ps before them). Its sign-off failed port skew by 0.4 ps. final-12
is the ECO and final stages of commit 33ec5ae, run again in the same build
folder on droute-10 (11 port register leaf drivers swapped before the
ECO's 198 timing swaps); its whole sign-off run, which passed, is
``signoff.rst``.

The runs ending in -11 are ``make signoff RECORD=1 THREADS=10`` in a clean
checkout with an empty build folder. Its flow changed while it ran, and
make redid the stages whose inputs had changed; the rows with a letter are
the attempts that were stopped (``route.rst`` says why). place-11 to
final-13 come from commit d6caf6c: placement estimates and global-route
parasitics fitted to extraction, scan chain ends without clock gates and
chosen again on the tree, early taps behind a delay buffer, and the clock
gates' expected latency in the placement stages. place-11 is after a
repair to its 45 ps margin, cts-11 after the tree's repair (+2.1 ps and
-82.5 ps hold at FF before it), groute-11 after the route stage's repair on
the corrected parasitics (+14.0 ps before it; +19.7 ps as estimated), and
final-13 needed no ECO swap (+10.2 ps and +5.2 ps hold at FF in the ECO
stage's extraction). Its sign-off failed the port skew of clk by 2.9 ps.
final-14 is the ECO, final and GDS stages of commit 58330a7 (ECO port skew
target 20 ps) in the same build folder on droute-11: one clock driver made
slower, no timing swap; its whole sign-off run passed (``signoff.rst``).

Run -12 is the release run of release 1.1, ``make signoff RECORD=1
THREADS=10`` from a clean checkout of commit 40a9b33 with an empty build
folder, start to end. Its flow is that of final-14, since after 58330a7
only the net loop of ``route_parasitics.py`` was rewritten (it writes the
same files), the pending rows were removed and documents changed. Every stage report, the ECO's swap list, the final DEF and the
netlist equal run -11's for final-14, and its SPEF and GDS differ only in
their date fields, so it has no rows of its own. Its database is called
final-15, and its sign-off ended ``SIGNOFF PASS`` (``signoff.rst``).

The runs ending in -13 are ``make signoff RECORD=1 THREADS=10`` from a
clean checkout of commit 1b97c6f with an empty build folder, whose tree
moves a late tap one level up only onto a net under the trunk's fanout
limit. place-13 equals place-12. cts-13 is after the tree's repair (+2.3 ps
and -82.5 ps hold at FF before it), groute-13 after the route stage's repair
(+21.1 ps before it), and final-16 after the ECO's 30 setup swaps and one
port register driver swap (+2.8 ps before them). Its sign-off passed, but
``check-rc`` and ``check-margins`` failed, so the change was taken out of
the flow again (``route.rst``).

The runs ending in -14 are the first layout of the RTL that mends the five
functional defects of release 1.1 (``functional.rst``): ``make gds
THREADS=10`` from a clean checkout of commit e5f96b7 with an empty build
folder, on the flow of release 1.1. place-14 is after the placement repair,
cts-14 after the tree's repair (-14.6 ps and -68.5 ps hold at FF before it),
and groute-14 after the route stage's repair (+12.2 ps as corrected, +16.7
ps as estimated, before it). Its final stage stopped on the flow's clock
slew check (four flops of one delay buffer bank at 50.0 to 50.2 ps at TT
against the flow's 50 ps), because the ECO stage had not found their leaf
driver by its bracketed name. final-17 is the ECO, final and GDS stages of
commit 278c5ad, which fixes that lookup, in the same build folder on
droute-14: one clock driver made faster (49.0 ps), two port register drivers
and 35 setup cells swapped (+6.1 ps before them). ``make signoff RECORD=1
THREADS=10`` at 278c5ad then found every stage up to date and ran the
sign-off command, our own checks, the long-outage case and the views on
final-17.

The runs ending in -15 are ``make gds THREADS=10`` from a clean checkout of
commit 3740fc2 with an empty build folder (1 h 42 min), whose correlator
compares ``1024 M`` with one registered product ``T E``, followed on its
database by the sign-off command (``signoff run signoff/fsync.toml -j 9
--record``), our own checks, ``make bench-outage`` and ``make views
check-views`` side by side, the pieces that ``make signoff`` runs in turn.
cts-15 is after the tree's repair (-11.2 ps and -83.9 ps hold at FF before
it), groute-15 after the route stage's repair (+16.3 ps as corrected, +20.9
ps as estimated, before it), and final-18 after the ECO's 16 setup swaps, one
port register driver swap and five hold swaps (+9.9 ps before them).

The runs ending in -16 are ``make gds THREADS=10`` from a clean checkout of
commit b3c58e7 with an empty build folder (1 h 30 min), whose tree stage
lets late taps climb the trunk within its fanout limit and balances the port
registers, and whose global-route estimate has M5 and M6 capacitance fitted
to runs -14 and -15; then, on final-19, the sign-off command with
``--record``, our own checks, ``make bench-outage`` and ``make views
check-views`` side by side. place-16 equals place-15. cts-16 is after the
tree's repair (+8.7 ps before it, against -11.2 ps in run -15), groute-16
after the route stage's repair (+20.2 ps before it), and final-19 after one
hold swap of the ECO, which found +15.2 ps and no port register over its
target.

The runs ending in -17 are ``make gds THREADS=10`` from a clean checkout of
commit c7d9c26 with an empty build folder (1 h 32 min), whose route stage
lays keep-outs beside the M7 supply straps and gives M7 one capacitance from
probe wires (``rc_fit.rst``); then, on final-20, the sign-off command with
``--record`` and our own checks. place-17 and cts-17 equal place-16 and
cts-16 (6_cts.odb identical). Sign-off passed, and ``check-rc`` failed on M7
alone (-10.46%, two nets), so final-20 is not signed off.

The runs ending in -18 are ``make gds THREADS=10`` from a clean checkout of
commit 61d39e5 with an empty build folder (1 h 34 min), whose route-stage
estimate takes M7 capacitance from a map of probe wires; then, on final-21,
the sign-off command with ``--record``, our own checks, ``make
bench-outage`` and ``make views check-views`` side by side. Its tree,
routed database, final DEF and final netlist are identical to run -17's
(the map changes the estimate's figures, not the route stage's repair), and
``check-rc`` passes on it (M7 -4.88%).

==========  =======  ==========  ========  =====  =========  ========  =====  ==========  =======
Run         Tree     Stage       WNS (ps)  TNS    Hold (ps)  Overflow  DRC    Area (um2)  Cells
==========  =======  ==========  ========  =====  =========  ========  =====  ==========  =======
spans-s1    2e5fa41  synthesis   n/a       n/a    n/a        n/a       n/a    11,456.6    84,292
spans-s2    2e5fa41  synthesis   n/a       n/a    n/a        n/a       n/a    12,927.0    94,477
spans-s3    2e5fa41  synthesis   n/a       n/a    n/a        n/a       n/a    14,452.9    105,253
place-s2    961bc76  placement   +6.6      0      (-12.7)    n/a       n/a    14,355      92,397
place-s1    a7528be  placement   +34.9     0      (-12.6)    n/a       n/a    12,628.9    81,587
place-2     d2a051a  placement   +16.8     0      (-12.5)    n/a       n/a    12,770.0    82,305
cts-2       d2a051a  clock tree  +2.6      0      +5.0       n/a       n/a    13,654.5    90,519
groute-2    d2a051a  global      -41.3     -575   -9.1       0         n/a    13,654.5    90,519
droute-2    d2a051a  detailed    n/a       n/a    n/a        0         3,130  13,654.5    90,519
place-3     d1e9776  placement   +23.7     0      (-12.5)    n/a       n/a    12,770.0    82,305
cts-3       d1e9776  clock tree  +29.6     0      +5.0       n/a       n/a    13,657.7    90,555
groute-3    d1e9776  global      +10.2     0      +5.0       0         n/a    13,671.6    90,740
droute-3    d1e9776  detailed    n/a       n/a    n/a        0         0      13,671.6    90,740
final-4     d1e9776  extracted   +27.0     0      -2.7       0         0      13,671.6    90,740
place-5     6a81a86  placement   +29.1     0      n/r        n/a       n/a    12,709      81,739
cts-5       6a81a86  clock tree  +29.7     0      +4.9       n/a       n/a    n/r         89,412
groute-5    6a81a86  global      +12.0     0      +9.4       0         n/a    13,641      90,832
place-6     ff4439e  placement   +23.1     0      (-13.0)    n/a       n/a    13,802.4    88,596
cts-6       ff4439e  clock tree  +28.9     0      +4.9       n/a       n/a    14,729.4    97,031
groute-6    ff4439e  global      +10.2     0      +9.8       0         n/a    14,845.0    98,616
droute-6    ff4439e  detailed    n/a       n/a    n/a        0         0      14,845.0    98,616
final-6     ff4439e  extracted   -52.0     -2540  -8.1       0         0      14,845.0    98,616
final-7     0c3a36f  extracted   +11.0     0      +4.1       0         0      14,845.0    98,616
final-8     3a0e04d  extracted   +11.0     0      +4.1       0         0      14,845.0    98,616
place-7     adcd880  placement   +28.4     0      (-13.1)    n/a       n/a    13,844.3    88,807
cts-7       adcd880  clock tree  +31.0     0      +5.0       n/a       n/a    14,668.1    96,174
groute-7    8c104ef  global      +10.0     0      +8.8       0         n/a    14,827.2    98,346
droute-7    8c104ef  detailed    n/a       n/a    n/a        0         0      14,827.2    98,346
final-9     3048a67  extracted   +10.5     0      +5.9       0         0      14,827.2    98,346
place-8     beaed4d  placement   +30.3     0      (-13.0)    n/a       n/a    14,095.5    90,912
cts-8       beaed4d  clock tree  +29.7     0      +4.9       n/a       n/a    14,863.4    97,524
groute-8    beaed4d  global      +20.1     0      +9.6       0         n/a    15,025.1    99,737
droute-8    beaed4d  detailed    n/a       n/a    n/a        0         0      15,025.1    99,737
final-10    beaed4d  extracted   +10.0     0      +5.6       0         0      15,025.1    99,737
place-10    c6dbe3a  placement   +30.3     0      (-13.0)    n/a       n/a    14,095.5    90,912
cts-10      c6dbe3a  clock tree  +30.1     0      +5.0       n/a       n/a    14,722.5    95,735
groute-10   c6dbe3a  global      +20.5     0      +10.0      0         n/a    14,888.7    98,013
droute-10   c6dbe3a  detailed    n/a       n/a    n/a        0         0      14,888.7    98,013
final-11    c6dbe3a  extracted   +10.2     0      +6.3       0         0      14,888.7    98,013
final-12    33ec5ae  extracted   +10.2     0      +6.3       0         0      14,888.7    98,013
cts-11a     482d9a3  clock tree  +30.1     0      +3.9       n/a       n/a    14,777.7    96,487
place-11b   ef713f6  placement   +26.0     0      (-12.5)    n/a       n/a    n/r         91,389
cts-11b     ef713f6  clock tree  +29.0     0      +4.8       n/a       n/a    n/r         96,918
place-11e   79c46b2  placement   +46.1     0      (-12.5)    n/a       n/a    n/r         91,361
cts-11e     79c46b2  clock tree  +31.6     0      +4.8       n/a       n/a    n/r         96,367
groute-11e  79c46b2  global      +23.2     0      +10.0      0         n/a    n/r         n/r
place-11    d6caf6c  placement   +45.7     0      (-12.8)    n/a       n/a    14,151.4    91,425
cts-11      d6caf6c  clock tree  +30.2     0      +5.0       n/a       n/a    14,808.0    96,653
groute-11   d6caf6c  global      +26.9     0      +9.2       0         n/a    14,975.6    98,952
droute-11   d6caf6c  detailed    n/a       n/a    n/a        0         0      14,975.6    98,952
final-13    d6caf6c  extracted   +10.2     0      +5.2       0         0      14,975.6    98,952
final-14    58330a7  extracted   +10.2     0      +5.2       0         0      14,975.6    98,952
cts-13      1b97c6f  clock tree  +31.8     0      +5.0       n/a       n/a    14,796.2    96,492
groute-13   1b97c6f  global      +27.8     0      +9.5       0         n/a    14,952.0    98,628
droute-13   1b97c6f  detailed    n/a       n/a    n/a        0         0      14,952.0    98,628
final-16    1b97c6f  extracted   +17.1     0      +6.5       0         0      14,952.0    98,628
place-14    e5f96b7  placement   +46.1     0      (-12.9)    n/a       n/a    14,491.6    93,769
cts-14      e5f96b7  clock tree  +30.0     0      +4.9       n/a       n/a    15,167.1    99,039
groute-14   e5f96b7  global      +24.2     0      +7.8       0         n/a    15,327.0    101,229
droute-14   e5f96b7  detailed    n/a       n/a    n/a        0         0      15,327.0    101,229
final-17    278c5ad  extracted   +13.0     0      +6.1       0         0      15,327.0    101,229
place-15    3740fc2  placement   +45.3     0      (-12.6)    n/a       n/a    14,486.1    93,780
cts-15      3740fc2  clock tree  +30.5     0      +5.0       n/a       n/a    15,159.1    99,140
groute-15   3740fc2  global      +25.0     0      +9.7       0         n/a    15,332.0    101,510
droute-15   3740fc2  detailed    n/a       n/a    n/a        0         0      15,332.0    101,510
final-18    3740fc2  extracted   +12.3     0      +5.5       0         0      15,332.0    101,510
place-16    b3c58e7  placement   +45.3     0      (-12.6)    n/a       n/a    14,486.1    93,780
cts-16      b3c58e7  clock tree  +30.1     0      +5.0       n/a       n/a    15,134.5    98,796
groute-16   b3c58e7  global      +24.4     0      +9.9       0         n/a    15,295.8    101,009
droute-16   b3c58e7  detailed    n/a       n/a    n/a        0         0      15,295.8    101,009
final-19    b3c58e7  extracted   +15.2     0      +5.3       0         0      15,295.8    101,009
place-17    c7d9c26  placement   +45.3     0      (-12.6)    n/a       n/a    14,486.1    93,780
cts-17      c7d9c26  clock tree  +30.1     0      +5.0       n/a       n/a    15,134.5    98,796
groute-17   c7d9c26  global      +24.2     0      +10.0      0         n/a    15,298.4    101,044
droute-17   c7d9c26  detailed    n/a       n/a    n/a        0         0      15,298.4    101,044
final-20    c7d9c26  extracted   +16.9     0      +6.0       0         0      15,298.4    101,044
place-18    61d39e5  placement   +45.3     0      (-12.6)    n/a       n/a    14,486.1    93,780
cts-18      61d39e5  clock tree  +30.1     0      +5.0       n/a       n/a    15,134.5    98,796
groute-18   61d39e5  global      +24.2     0      +10.0      0         n/a    15,298.4    101,044
droute-18   61d39e5  detailed    n/a       n/a    n/a        0         0      15,298.4    101,044
final-21    61d39e5  extracted   +16.9     0      +6.0       0         0      15,298.4    101,044
==========  =======  ==========  ========  =====  =========  ========  =====  ==========  =======

Records:

* ``spans.rst``: the SPANS trial and the choice of SPANS = 1.
* ``place.rst``: the first placements on the real RTL.
* ``cts_trial.rst``: the logic checks on the first clock-tree database, and
  the two flow faults they found.
* ``route.rst``: the first routing of the corrected netlist, the routing to
  GDS (runs -3 and final-4), the routing of the RTL of d069bd3 with the
  ECO stage (runs -6 to final-8), runs -7 and -8, the ECO round with new
  cells, the slack lost to the clock tree, the clock trunk for gates
  and registers with run -10, and run -11 with its attempts (scan chain
  ends, the clock gates' latency before the tree, the ECO's port skew
  target).
* ``rc_fit.rst``: the wire RC fitted to extraction, before and after, the
  placement and global-route estimates fitted to run -10, M5 and M6 fitted
  to runs -14 and -15, and M7 from probe wires (runs -16 to -18).
* ``functional.rst``: the five functional defects found after release 1.1,
  their causes and fixes, their bench tests on the old and new RTL, run -14,
  and the trunk trials that led to run -16.
* ``mutants.rst``: the surviving mutants and the tests written for them.
* ``rtl_check.rst``: why the RTL comparison leaves registers unpaired, and
  the synthesis change that pairs them.
* ``signoff.rst``: the whole sign-off runs of runs -18, -17, -16, -15 and -12 and of
  run -11 on final-13 and final-14, of run -10 on final-11 and final-12 and
  of the release run on final-10, both modes, with every miss;
  ``signoff.csv`` holds final-21's figures as the command recorded them, and
  ``signoff_worst_paths.txt`` its worst paths.

``fsync_place.png`` is the placed layout of place-s1 and
``place_worst_path.txt`` its worst path on clk. ``fsync_cts.png`` is the layout
of cts-2, and ``groute_worst_path.txt`` the worst path of groute-2.
``fsync_routed.png``, ``fsync_small.png``, ``routing_map.*`` and
``drop_map.*`` are from final-21. In the
pictures, the macros are red, the grey vertical bands are the M7
reservation, and the standard cells are coloured by unit.
