Wire RC fitted to extraction
============================

On final-4 the flow's wire estimates read well above the extracted
parasitics. ``make check-rc`` compares, per layer, the total resistance and
capacitance of the routed nets as global routing estimates them with what the
kit's extraction rules give for the same nets, each net counted on the layer
that carries most of its length. The estimate came from the
platform's per-layer values, and M2 read 69% more capacitance than
extraction. Setup at global route was therefore pessimistic (groute-3 read
-31.1 ps before its repair, final-4 +27.0 ps extracted), and the route stage
spent buffers and upsizing on paths that were not failing.

We now scale the platform's resistance and capacitance per um of M2 to M7 by
the ratio of extracted to estimated totals on final-4 (``RC_FIT`` in
``flow/tech/setup.py``), and estimate placement wires on M2 to M4, which
carry most signal wire. The factors were taken from final-4 only. final-7 is a
different netlist (RTL of d069bd3, 8% more cells) and was not used to set them.

=======  ==========================  ==========================
Layer    final-4, before the fit     final-6, after the fit
=======  ==========================  ==========================
M2       C +68.6%, R +48.7%          C +4.5%, R +24.2%
M3       C +39.3%, R +34.7%          C -4.5%, R +14.1%
M4       C +22.3%, R +19.0%          C -3.5%, R +3.5%
M5       C +40.3%, R +11.5%          C +6.1%, R -0.3%
M6       C +11.7%, R +9.5%           C +2.2%, R -0.5%
=======  ==========================  ==========================

Bars are 5% on capacitance and 10% on resistance. The estimated worst
setup slack on final-7 is 11.58 ps against 10.98 ps extracted. Capacitance
now holds on every layer but M5 (+6.1%, 308 nets). Resistance on M2 and M3
still reads 24% and 14% high after scaling by 0.67 and 0.74, so it does not
scale with wire length alone. The next section finds the cause.

With the same netlist and placement settings, setup at global route on the
old RTL moved from -31.1 ps (groute-3) to +12.0 ps (groute-5) before the
route stage's repair. The fit has a cost as well. Global route no longer
reads pessimistic, and on the new RTL extracted setup came out 62 ps below
global route's (groute-6 +10.2 ps, final-6 -52.0 ps), where final-4 had
come out 17 ps above. The loss was on the core reset's fan-out tree
(``route.rst``). The route stage's setup margin of 10 ps no longer covers
what detailed routing adds on such nets.


Vias in the global-route estimate
=================================

We took the SPEF files that ``make check-rc`` wrote on final-8 (the routed
database of run -6 with the ECO's swaps) and compared them net by net. Both
files carry via resistance, and extraction takes the same 17.2 ohm per V1
to V3 cut as the estimate. The difference is in where the vias sit. The
estimate leaves a via stack beside most pins that ends in a node with no
pin, so it carries no current, and the check summed it with the rest. On
M3 nets the estimate's network holds 0.22 V1 and 1.91 V2 vias per net
between the pins and 1.77 V1 and 0.38 V2 in dead ends, while the detailed
route has 2.06 V1 and 3.68 V2 per net. V1 lies on no driver-to-load path of
the estimate at all, where the detailed route has one at every pin.

The check now drops dead-end branches on both sides and compares the
resistance of the wire that joins the pins. Extraction has almost none to
drop (1,911,260 of 1,911,264 ohm on M2). On that reading the estimate is
2% to 7% low, and 17% to 27% low with its vias left out. Vias are missing
from it, not added, and per-layer wire values cannot fit that.
``flow/tech/setup.py`` now writes ``build/tech/via_rc.tcl``, which gives
the estimate's vias from V2 up 1.36 times the platform's resistance and
scales M5 capacitance by a further 0.934. The via factor is the one common
factor that best fits the joining resistance of M2 to M6 (least squares on
the relative errors). A factor per via layer fitted them all to 0.4% but
fitted the resistance from driver to each load no better (M2 -7.8%
against -7.2%), so we kept one. ``rc.tcl`` is unchanged byte for
byte, and placement and the clock tree need not run again. Both factors were
fitted on final-8, the same database the table below judges, since no
other routed database was at hand. The next routed run is the first test
on other data.

Every line of ``via_rc.tcl`` names its corner. OpenRCX reads its via
resistance from the database, and ``set_layer_rc -via`` without
``-corner`` writes it there. In a trial on final-8 with V1 and V2 set to
30 ohm that way, the extracted SPEF showed 30 ohm vias in place of
17.2 ohm ones. A fit without corners would have changed the very
extraction it is fitted to. Wire R and C set the same way left the
extraction unchanged.

Resistance, estimate against extraction, final-8:

=======  ===============  ==============  ==============  ==============
Layer    Old check        Dead ends       Dead ends       Fitted vias
         (all resistors)  dropped         dropped,        (``via_rc``)
                                          no vias
=======  ===============  ==============  ==============  ==============
M2       +24.2%           -2.4%           -16.7%          +1.2%
M3       +14.1%           -5.5%           -25.4%          +2.1%
M4       +3.5%            -7.4%           -27.3%          +0.3%
M5       -0.3%            -6.5%           -21.2%          -0.9%
M6       -0.5%            -6.2%           -21.8%          +0.1%
=======  ===============  ==============  ==============  ==============

Capacitance with ``via_rc.tcl`` reads M2 +4.5%, M3 -4.5%, M4 -3.6%,
M5 +0.0% (was +6.1%) and M6 +2.0%. M2 and M3 pass about half a point inside
the 5% bar and were left alone. The
column without vias was computed from the same SPEF files with the via
resistors taken out, not from a separate estimate.

Worst setup slack, estimate against extraction:

=========================  ==================  ==================
Database                   Platform vias       Fitted vias
=========================  ==================  ==================
final-8 (after the ECO)    11.58 / 10.98 ps    11.47 / 10.98 ps
run -6 routed, before ECO  10.52 / -51.95 ps   8.55 / -51.95 ps
=========================  ==================  ==================

On final-8 the two worst paths are different paths. The ECO made the cells
on the worst extracted paths faster, and on final-8 the reset path of
final-6 reads +162.2 ps estimated against +99.9 ps extracted. ``make check-rc``
therefore now judges the routed database before the ECO, and on run -6 it
fails on slack alone::

    check-rc: FAIL 7_route.odb: M2 C +4.52%, M2 R +1.19%, M3 C -4.46%, M3 R +2.05%,
    M4 C -3.59%, M4 R +0.33%, M5 C +0.04%, M5 R -0.89%, M6 C +1.99%, M6 R +0.10%;
    worst setup slack 8.55 ps estimated, -51.95 ps extracted ...

The 60 ps sit on the core reset's buffer tree (``route.rst``). On its six
buffer nets, with 16 to 94 loads each, extraction reads 7% to 37% more wire
capacitance than the estimate and 33% to 78% more resistance to the
farthest load. The router's trees on these nets are much longer than
global routing's. Layer values cannot fix that for a few nets, and it is
left to the route stage's margin or to a shallower reset tree.

Not done: the flow has not run with ``via_rc.tcl``, so no route stage has
repaired on the new estimate. On run -6's routed database the estimate from
the stored guides misses the route to 2,596 pins on 442 nets (EST-0026),
2,528 of them scan-enable pins. These nets are still counted.

Run -7
------

Run -7 is the first route stage that repaired on the fitted estimate. On its
routed database before the ECO (``make check-rc``, record in
``rc_correlation.csv``)::

    check-rc: FAIL 7_route.odb: M2 C +1.01%, M2 R +0.15%, M3 C -5.65%, M3 R +1.17%,
    M4 C -1.81%, M4 R +0.67%, M5 C -2.60%, M5 R -2.73%, M6 C +0.21%, M6 R +0.94%;
    worst setup slack 10.34 ps estimated, -5.64 ps extracted ...

=========================  ==============  ==============
Figure                     Run -6          Run -7
=========================  ==============  ==============
Worst resistance error     +24.2% (M2)     +2.7% (M5)
Worst capacitance error    +6.1% (M5)      -5.65% (M3)
Setup slack, est./extr.    10.52 / -51.95  10.34 / -5.64
=========================  ==============  ==============

With the reset tree gone, the slack from global-route parasitics is within
16 ps of extraction, inside the 20 ps bar. Resistance is within 3% on every
layer. M3 capacitance, which read -4.5% on run -6, now reads -5.65% and
fails the 5% bar. Its factor was fitted on run -6 only, so a route-stage
factor for M3 like the one for M5 would be fitted on this run and should be
judged on the next one. That is not done, and the row ``rc`` stays in
``signoff/pending``.

Run -8
------

The release run repaired on the estimate with an M3 capacitance factor of
1.053, the mean of the M3 errors of runs -6 and -7 (``ROUTE_CAP_FIT`` in
``flow/tech/setup.py``). It was fitted before the run and judged on it. On
run -8's routed database before the ECO (``make check-rc``, record in
``rc_correlation.csv``)::

    check-rc: FAIL 7_route.odb: M2 C +1.36%, M2 R -0.65%, M3 C -1.55%, M3 R +1.20%,
    M4 C -1.53%, M4 R -0.10%, M5 C -0.39%, M5 R -2.68%, M6 C -1.85%, M6 R +0.96%;
    worst setup slack 20.08 ps estimated, -0.56 ps extracted ...

=========================  ==============  ==============  ==============
Figure                     Run -6          Run -7          Run -8
=========================  ==============  ==============  ==============
Worst resistance error     +24.2% (M2)     +2.7% (M5)      -2.68% (M5)
Worst capacitance error    +6.1% (M5)      -5.65% (M3)     -1.85% (M6)
Setup slack, est./extr.    10.52 / -51.95  10.34 / -5.64   20.08 / -0.56
=========================  ==============  ==============  ==============

Every signal layer is now inside both bars, and M3 capacitance moved from
-5.65% to -1.55%. The worst-path slack misses the 20 ps bar by 0.64 ps.
Compared stage by stage, the path that reads +20.3 ps estimated and +2.9 ps
extracted (a derotator symbol register to a quarter-turn register) has a
clock network that reads about 19 ps faster after extraction at both ends,
which cancels, and a data path that reads 16.9 ps slower. Every net of
the data path gains from 0.1 to 2.0 fF of total capacitance (+9% to +15%),
so the cells' delays grow by 1 to 4 ps each::

    net of          estimated   extracted
    held[38]/QN     2.8 fF      3.2 fF
    _086616_/Y      3.3 fF      3.6 fF
    place8114/Y     12.9 fF     14.9 fF

The per-layer figures cannot show this part, since they compare wire on
M2 to M6 summed over many nets. Compared net by net (the check's own two
SPEF files, 100,266 nets of run -8), the error follows the pin count.
The estimate reads 8.9% above extraction on two-pin nets and 2.2% to 11.6%
below it on nets of three to 33 pins, so the router's
trees for nets with branches are longer than global routing's, and the
worst paths, whose nets mostly have several loads, read slower.

A two-term model, fitted on run -8 and judged on run -7, takes this out.
Two-pin nets are scaled by 0.919 and every other net gains 0.0365 fF for
each pin beyond two. Wire capacitance error of the estimate against
extraction, summed by pins per net (``scripts/records/rc_pin_fit.py`` on the
check's folders of both runs):

============  ============  ============  ============  ============
Pins          Run -8        Run -8 with   Run -7        Run -7 with
                            the model                   the model
============  ============  ============  ============  ============
2             +8.9%         +0.0%         +7.5%         -1.3%
3             -2.2%         +3.9%         -4.3%         +1.8%
4 to 5        -8.3%         -0.0%         -9.3%         -1.0%
6 to 10       -8.0%         +0.7%         -10.2%        -1.7%
11 to 33      -11.6%        +1.9%         -15.2%        -3.4%
34 and more   (none)        (none)        -9.5%         +8.3%
All           -4.37%        +1.33%        -5.82%        -0.01%
============  ============  ============  ============  ============

The model was then tried in the estimate itself, before it went into the
flow. OpenSTA's ``set_load`` on a net replaces the estimated wire
capacitance instead of adding to it (net7608 of run -8 went from 9.47 fF of
wire to the 3.0 fF given), so the model was applied to the estimate's
parasitics files. ``scripts/records/rc_pin_spef.py`` scales each net's
capacitances in the files that ``estimate_parasitics -global_routing
-spef_file`` writes for both corners, and they were read back with
``read_spef -corner`` on run -8's database after the route stage's repair
(7_1_global_route.odb, four threads):

=================================  ===========  ==============
Figure                             Estimate     With the model
=================================  ===========  ==============
Worst setup slack at SS            +20.11 ps    +20.57 ps
Worst hold slack                   +9.95 ps     +7.77 ps
M6 capacitance against extraction  -1.85%       -8.53%
=================================  ===========  ==============

The M6 figure comes from the check's own comparison on run -8's files with
the corrected estimate in place. M6 carries long two-pin nets, which the
model scales down by 8.1%, so the model breaks the 5% bar there, and the
worst slack moves by half a picosecond. The model was not taken into the
flow. The worst extracted path of run -8 is not a wire fault: it launches
behind a clock gate at 461.8 ps and captures on the register tree at
386.8 ps, sharing only the clock port, so its slack follows the two trees'
latencies. The trunk of ``route.rst`` addresses that, and the row ``rc``
is judged again on the run that uses it.

Run -10
-------

Run -10 builds the clock tree as one trunk for gates and registers
(``route.rst``). ``make check-rc`` on its routed database (7_route.odb):

=========  ================  ================
Layer      Capacitance       Resistance
=========  ================  ================
M2         +1.45%            -0.38%
M3         -1.20%            +1.21%
M4         -1.88%            +0.05%
M5         -1.81%            -2.77%
M6         -2.36%            +1.12%
=========  ================  ================

Worst setup slack reads +20.48 ps from the global-route estimate against
-2.37 ps extracted, 2.85 ps over the 20 ps bar, so ``rc`` still fails with
every layer inside its bars. The worst extracted path (a clock gating check
at an estimator slot gate) reads +27.1 ps in the estimate and -2.4 ps
extracted. Stage by stage, from one session on that database with each set
of parasitics in turn:

==========================  =========  =========  ==========
Part of the path            Estimate   Extracted  Difference
==========================  =========  =========  ==========
Launch clock latency        380.1 ps   360.7 ps   -19.4 ps
Data path                   742.4 ps   773.3 ps   +30.9 ps
Capture clock latency       230.3 ps   216.1 ps   -14.2 ps
Gate setup time             74.1 ps    76.7 ps    +2.6 ps
==========================  =========  =========  ==========

The estimate reads the clock paths 5% to 6% slow and the data nets with
many loads low (15.6 against 17.8 fF on a net of 15 loads, 22.8 against
24.8 fF on one of 20). Summed by kind of net over the check's two files
(``scripts/records/rc_pin_fit.py --kinds`` on run -10's check folder):

===============  =======  ============  ============  =======
Nets             Count    Estimate      Extracted     Error
===============  =======  ============  ============  =======
Clock            2,437    4,722.3 fF    4,734.1 fF    -0.25%
Two pins         57,257   17,212.7 fF   15,852.5 fF   +8.58%
3 to 5 pins      30,038   20,445.9 fF   21,573.6 fF   -5.23%
6 to 15 pins     6,661    15,457.8 fF   16,802.9 fF   -8.01%
16 pins or more  2,149    10,529.7 fF   12,560.2 fF   -16.17%
===============  =======  ============  ============  =======

The clock nets' capacitance is right, so their slow reading lies in
resistance or in the delay calculation on the estimated networks, which
has not been traced. The data nets repeat the pin-count error of run -8.
A correction by net kind (a capacitance per pin beyond two for data nets)
fitted together with the per-layer factors, so that each layer stays
inside its bars, is the next step; the pin-count model alone broke M2
(+6.5% with its per-pin term only) or M6 (-8.5% with both terms) on run
-8's files.


Estimates fitted to run -10 before detailed routing
---------------------------------------------------

Three findings on run -10's routed database (7_route.odb, the check's own
parasitics files, one session a set of parasitics, four threads) led to
the estimates that run -11 uses.

The estimate's parasitics file is not what the estimate times. Each net's
``*D_NET`` total holds capacitance on its pins' own nodes that the file's
``*CAP`` lines leave out (net9254: 4.77 fF in the estimate and in the
total, 4.22 fF in the lines and after ``read_spef``), 6,025 fF over the
block. Read back, the file timed +28.49 ps against +20.48 ps for the
estimate itself, so every earlier trial that read a corrected file back
(including the pin-count model above, ``+0.46 ps``) compared against a
reading 8 ps optimistic. Written back in equal shares on each net's pins
(``flow/scripts/route_parasitics.py``), the file times +20.48 ps again.

Corrected by the class of each data net, with run -10's extracted
capacitance over its estimate as the factors (three to five pins x1.055,
six to 15 x1.087, 16 or more x1.193; clock and two-pin nets as estimated):

=====================================  ==========  ==========
Figure (run -10, 7_route.odb)          Estimate    Corrected
=====================================  ==========  ==========
Worst setup slack at SS                +20.48 ps   +9.18 ps
Against extraction (-2.37 ps)          22.85 ps    11.55 ps
M2 capacitance against extraction      +1.45%      +3.76%
M3                                     -1.20%      +2.85%
M4                                     -1.88%      +1.71%
M5                                     -1.81%      +1.11%
M6                                     -2.36%      -1.57%
=====================================  ==========  ==========

Scaling two-pin nets down as well (x0.921) broke M6 (-8.29%), so they stay
as estimated. With the per-net extracted capacitance itself in place of the
estimate's (a bound, not a model) the file read +9.95 ps on the uncorrected
reading of +28.49, so about 12 ps of the difference lies in resistance and
in the routes' shape, which capacitance cannot take out.

``repair_timing`` and ``repair_design`` estimate the global routes again
for themselves. On run -10's 7_1_global_route.odb the route stage's repair
read the corrected +9.28 ps, ended at +20.53 ps in its own reading, and the
corrected parasitics read +15.84 ps after it. The route stage therefore
raises its repair margin by what the correction takes from the worst path
at its start (``route.tcl``).

The placement estimate (``set_wire_rc -signal`` over M2 to M4), taken on the
same routed database, read +38.45 ps against -2.37 ps extracted. Net by net
against extraction:

===============  =======  ============  ============  =======
Nets             Count    Estimate      Extracted     Error
===============  =======  ============  ============  =======
Two pins         57,257   12,883.9 fF   15,852.5 fF   -18.73%
3 to 5 pins      30,038   16,842.5 fF   21,573.6 fF   -21.93%
6 to 15 pins     6,661    13,069.3 fF   16,802.9 fF   -22.22%
16 pins or more  2,149    9,238.4 fF    12,560.2 fF   -26.45%
Clock            2,437    4,006.8 fF    4,734.1 fF    -15.36%
===============  =======  ============  ============  =======

Data nets' joining resistance read 16.5 against 26.9 Mohm. The tree's
margin over global route (``cts_setup_margin``, 30 ps) was set from that
hidden loss; with the global-route estimate corrected, the loss from the
tree to global route would have grown by the correction. The placement
estimate's signal wires are now scaled by the data nets' ratios
(resistance x1.629, capacitance x1.284, ``PLACE_FIT`` in
``flow/tech/setup.py``); clock wires keep their own setting. All factors
were fitted on run -10 and are judged on run -11, which none of them has
seen.

Run -11
-------

``make check-rc`` on run -11's routed database (7_route.odb), with the
fitted estimates in the flow and in the check:

=========  ================  ================
Layer      Capacitance       Resistance
=========  ================  ================
M2         +3.92%            -0.36%
M3         +1.84%            +0.87%
M4         +4.04%            +0.68%
M5         +3.20%            -1.09%
M6         +2.87%            +0.86%
=========  ================  ================

Worst setup slack reads +26.63 ps from the corrected global-route
parasitics against +10.21 ps extracted, 16.42 ps apart against the 20 ps
bar, so ``rc`` passes (record ``rc_correlation.csv``). Capacitance now
reads high on every layer, by up to 4.04% on M4, where run -10 read it
low by up to 2.36%: the pin-count factors add to the nets of many pins,
which also lie on the layers. The route stage's own figures: +19.7 ps as
estimated and +14.0 ps corrected at its start, +26.9 ps corrected after its
repair, and +10.2 ps at the first extracted timing (16.7 ps lost, against
22.9 ps in run -10).

Runs -14 to -16: M5 and M6 fitted to the current RTL
----------------------------------------------------

The RTL that mends the five functional defects (``functional.rst``) put more
wire on M5 and M6, and on its first two layouts ``make check-rc`` failed on
those layers' capacitance alone: run -14 M6 +8.42%, run -15 M5 +5.89% and M6
+6.85% (M5 carrying 20 mm and M6 19 mm of 488 mm of signal wire on run -15),
every other layer within 2.4% and resistance within 1.6%. Both runs used the
same flow, so their errors were taken as the fit: M5's route-stage factor
went from 0.934 to 0.934 / 1.0589 = 0.882 (run -15, the only M5 figure
recorded) and M6 gained one of 1 / 1.0764 = 0.929 (the mean of runs -14 and
-15), in ``ROUTE_CAP_FIT`` of ``flow/tech/setup.py``, commit b3c58e7.

Run -16 is the first layout that repaired on them (``README.rst``), and
neither of its databases was used to set them. ``make check-rc`` on its
routed database (7_route.odb, record ``rc_correlation.csv``)::

    check-rc: PASS 7_route.odb: M2 C +2.20%, M2 R -0.97%, M3 C +1.67%, M3 R +1.32%, M4 C +1.82%, M4 R +0.20%, M5 C -1.75%, M5 R -1.34%, M6 C -1.64%, M6 R +0.49%; worst setup slack 24.63 ps estimated, 15.20 ps extracted (2 layer figures with under 20 nets not judged), record rc_correlation.csv

Run -16's tree differs from run -15's (``functional.rst``), and its route
put 9.1 mm on M5 and 14.0 mm on M6, so part of the change on those layers
comes from the layout and not from the factors. The check of that time
left M7 (five nets, 268 um) out as too few to judge; the next section
takes it up.


M7: every layer judged
----------------------

``make check-rc`` used to pass a layer as "not judged" when fewer than 20
nets had it as their dominant layer. That was M7 on every routed run: its
capacitance read +6.5% (7 nets), +1.6% (2), +9.1% (3), -4.7% (1), +14.6%
(2, release 1.1) and +15.67% (5 nets, run -16), never judged. The check now
judges every layer that carries wire against the same 5% and 10% bars,
whatever its net count, and fails when a layer carries wire but no net has
it as its dominant layer. On run -16's routed database, with the flow of
b3c58e7 (its own ``build/tech``), it fails::

    check-rc: FAIL 7_route.odb: every layer that carries wire judged: M2 C +2.20% (16139 nets), ..., M6 C -1.64% (372 nets), M6 R +0.49%, M7 C +15.67% (5 nets), M7 R -0.35%; worst setup slack 24.63 ps estimated, 15.20 ps extracted -- M7 capacitance +15.7%

Net by net, the five M7 nets of run -16 read:

=============  ========  ========  =========  =========  ======  ==========================
Net            M7 wire   All wire  Estimated  Extracted  Error   Track
=============  ========  ========  =========  =========  ======  ==========================
net11515       99.5 um   122.2 um  17.88 fF   14.04 fF   +27.4%  0.20 um from a VSS strap
net13477       50.1 um   60.7 um   8.41 fF    8.12 fF    +3.6%   beside a VDD strap
net18426       34.0 um   40.7 um   5.59 fF    5.22 fF    +7.1%   beside a VSS strap
_018460_       30.4 um   32.7 um   4.77 fF    3.96 fF    +20.5%  between the straps, 0.8 um
_005818_       8.6 um    11.6 um   1.67 fF    1.79 fF    -6.8%   0.56 um from a band
=============  ========  ========  =========  =========  ======  ==========================

The estimate gives every M7 wire the same 0.138 fF/um (``RC_FIT``, fitted
on final-4), and the router's length on each net matches the global route's
within a few percent, so the error lies in the capacitance per um. M7 holds
about 270 um of signal wire in 21 gaps of 7.9 um between the reservation
bands, each gap with a pair of 0.544 um supply straps, so an M7 signal wire
has no signal neighbour and its capacitance depends on the track: beside a
strap or in the open.

``scripts/records/m7_probes.py`` measures that directly. It lays isolated
probe wires of 8 um on every 16th M7 track of a routed database, wherever
the wire and its spacing miss every M7 shape, extracts them with the kit's
rules and sorts them by their distance to the nearest strap. On run -16's
routed database (8,378 probes)::

    0.056 um from a strap    160 probes  0.1421 fF/um
    0.072 um from a strap    172 probes  0.1333 fF/um
    0.120 um from a strap    176 probes  0.1191 fF/um
    0.136 um from a strap    160 probes  0.1182 fF/um
    0.184 um from a strap    160 probes  0.1129 fF/um
    0.200 um from a strap    160 probes  0.1107 fF/um
    0.248 um from a strap    160 probes  0.1076 fF/um
    0.4 um or more          6398 probes  0.1091 fF/um
    all at 0.16 um or more  7710 probes  mean 0.1090 fF/um  standard deviation 0.0091

So the estimate read M7 wire 26% high in the open and about right only on
the two tracks beside a strap, which the router took for two of the four
long nets of run -16 (38% of their M7 length). A single per-layer value
cannot hold for both, and with a handful of nets the mix of tracks changes
from layout to layout, which is what the earlier records show.

Commit c7d9c26 removes the choice. The route stage lays an obstruction of
0.16 um on each side of every M7 supply strap before global routing
(``route_m7_keepout``, 82 keep-outs), which takes the two nearest tracks
(0.056 to 0.136 um) from signal routing, and the route-stage estimate
gives M7 the probes' mean at 0.16 um or more, 0.1090 fF/um
(``ROUTE_CAP_FIT`` M7 = 0.1090 / 0.1380 = 0.790). The factor comes from the
probes, not from the five nets. The keep-outs take 8 of the roughly 110
free tracks in each gap.

Run -17 (``make gds THREADS=10`` from a clean checkout of c7d9c26, then the
whole sign-off) laid the keep-outs out as planned: the placement and the
tree equal run -16's (6_cts.odb identical), global routing put 25 gcell
edges of M7 to use where run -16 had 207, and the three long M7 nets of
run -16 went to M5 (net11515) and M3 (net13477, net18426). M7 kept 46 um of
signal wire on the two short nets, and ``make check-rc`` failed::

    check-rc: FAIL 7_route.odb: every layer that carries wire judged: M2 C +2.04% (16174 nets), ..., M6 C -1.39% (374 nets), M6 R +0.59%, M7 C -10.46% (2 nets), M7 R +3.85%; worst setup slack 24.32 ps estimated, 16.89 ps extracted -- M7 capacitance -10.5%

=============  ========  ========  =========  =========  ======
Net            M7 wire   All wire  Estimated  Extracted  Error
=============  ========  ========  =========  =========  ======
_018460_       30.4 um   32.7 um   3.83 fF    4.02 fF    -4.9%
_005818_       8.6 um    11.5 um   1.39 fF    1.81 fF    -22.9%
=============  ========  ========  =========  =========  ======

So the first attempt missed the other way. The probes show why: sorted by
place, their capacitance per um changes across the block by more than the
track does. Averaged over one gap between bands and 10 um of height, it
runs from 0.089 to 0.125 fF/um against the mean of 0.109, with the M6 and
M8 straps and the M6 wiring around it; both of run -17's nets lie in cells
above the mean (0.115 and 0.124 fF/um). The maps of runs -16 and -17 agree
cell by cell within 0.0008 fF/um (standard deviation of the difference over
352 cells, against 0.0068 between cells), so the map belongs to the block's
grid and not to one layout.

The second attempt, commit 61d39e5, puts that map into the estimate.
``scripts/records/m7_probes.py --map`` writes
``flow/settings/m7_cap_map.tcl`` from the 15,259 probes of both layouts that
lie 0.16 um or more from a strap. For every net with a vertical M7 guide,
``flow/scripts/route_parasitics.tcl`` adds the map's capacitance per um
above or below its mean along the guide (``route_parasitics.py --extra``),
before the net's pin-count factor; ``ROUTE_CAP_FIT`` M7 stays at the mean.
The resizer's own estimate, which the route stage's repairs use, does not
change. ``make check-rc`` with this flow, before any new layout, on the
routed databases that exist:

=========================  =============  ========
Database                   M7 C           M7 nets
=========================  =============  ========
run -16 (no keep-outs)     -1.88%         5
run -17                    -4.88%         2
=========================  =============  ========

Every other layer reads as before. Run -17's nets read -0.1% (_018460_) and
-15.5% (_005818_) with the map: the short net carries, at the ends of its
8.6 um of M7, via stacks down to its pins whose capacitance the estimate
does not hold (the estimate gives vias resistance only), about 0.15 fF
each in run -17's extraction. That part is not in the model, so a layout
whose M7 carries mostly short nets can still read low.

Run -18 is ``make gds THREADS=10`` from a clean checkout of 61d39e5. Since
the map changes only the estimate's own figures and not the resizer's, its
route stage made the same repairs as run -17's, and its routed database is
byte for byte run -17's. ``make check-rc`` on it::

    check-rc: PASS 7_route.odb: every layer that carries wire judged: M2 C +2.04% (16174 nets), M2 R -1.14%, M3 C +1.67% (27956 nets), M3 R +1.31%, M4 C +2.30% (3052 nets), M4 R +0.37%, M5 C -0.49% (277 nets), M5 R -1.61%, M6 C -1.39% (374 nets), M6 R +0.59%, M7 C -4.88% (2 nets), M7 R +3.85%; worst setup slack 24.32 ps estimated, 16.89 ps extracted, record rc_correlation.csv

So the M7 figure of the signed-off layout is the one read before the run
on the same routes, 0.12% inside the bar, and no layout made with the map
has differed from the one it was tried on. The map itself comes from probe
wires and holds cell by cell between two layouts; the short net's via
stacks, which it does not model, are what is left (README, open items).
