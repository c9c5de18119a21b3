First routing
=============

With the two flow faults of the clock-tree trial fixed, the flow ran again on
the frozen RTL: ``make gds THREADS=6`` through the clock tree (runs place-2,
cts-2), then ``flow/scripts/route.tcl`` at ten threads. equiv, run on cts-2's
database before routing, now passes all six items (it failed on the macro
inputs before the fixes).

Timing by stage, slow corner, clk:

==========  ========  ========  ==========
Stage       WNS (ps)  TNS (ps)  Hold fast
==========  ========  ========  ==========
place-2     +16.8     0         (ideal)
cts-2       +2.6      0         +5.0
groute-2    -41.3     -575      -9.1
==========  ========  ========  ==========

Global routing had no overflow. Its parasitics cost 44 ps against the
placement estimate. The worst path is in the derotator multiply: the cosine
register ``u_rot.cos1[11]`` drives 63 partial-product loads through two
placement buffers (77 and 119 ps), then an 18-bit add. The RTL fix this calls
for is to register the sine and cosine once per partial-product group, so that
no bit fans out to more than about 16 loads. It is not made, since the RTL is
frozen for this pass. The clock tree starts with five delay buffers at the
root (about 165 ps) that balance the register tree against the macro and
clock-gate branches.

Detailed routing at ten threads took 31.7 GB at its peak (34 GB later). An
earlier attempt at four threads, beside other large jobs, was stopped by the
kernel for lack of memory. The router's violation count by pass:

=========  ===========  ==========
Pass       Violations   Minutes
=========  ===========  ==========
initial    24,680       34
1st        3,130        39
2nd        2,628 (30%)  stopped
=========  ===========  ==========

The run was stopped in its second pass, at the end of the working session, so
there is no routed or final database, GDS, ECO round or whole sign-off run yet.
The next run should start the router from this flow unchanged and let it
finish; at this rate it needs about an hour more.

Routing to GDS
==============

The flow of commit d1e9776 ran from synthesis with ``make gds THREADS=10``
(runs place-3, cts-3, groute-3). Two changes against runs -2 came from
groute-2: the route stage repairs setup and hold on global-route parasitics
before detailed routing, and every stage states a setup margin (place 20 ps,
clock tree 30 ps, route 10 ps, final 20 ps in ``flow/settings``).

Global route, then repair (``build/fsync/logs/7_route.log``)::

    [INFO GRT-0096] Final congestion report:
    M2              555748        211667           38.09%             0 /  0 /  0
    M3             1077410        299680           27.81%             0 /  0 /  0
    M4              898722        138838           15.45%             0 /  0 /  0
    M5              924253         35874            3.88%             0 /  0 /  0
    M6              731440         35241            4.82%             0 /  0 /  0
    M7              537047           946            0.18%             0 /  0 /  0
    [INFO RSZ-0094] Found 447 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -31.082 | ...
        final |       0 |      41 |       29 |      0 |     0 |    +0.0% |   10.172 | ...
    [INFO RSZ-0046] Found 151 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 156 hold buffers.

With the repair, the worst setup slack with global-route parasitics went
from -31.1 ps (TNS -1,672 ps) to +10.2 ps, and hold from -9.3 ps to +5.0 ps,
for 29 buffers, 41 resized cells (37 of them a faster flavour) and 156 hold
buffers.

Detailed routing, violations after each pass (ten threads, 35.2 GB at the
peak, 1 h 48 min in all):

=========  ==========  =======
Pass       Violations  Minutes
=========  ==========  =======
initial    24,557      30.6
1st        3,188       38.3
2nd        2,041       23.7
3rd        43          12.6
4th        5           1.1
5th        5           0.1
6th        0           2.0
=========  ==========  =======

Most violations of the early passes were M2 end-of-line keep-outs and
rechecks at the cell pins (6,957 and 6,578 of 24,557), which the later
passes cleared. The routed track use per 5 um tile (``make routing-map``,
``routing_map.txt``) peaks at 54.7% on M4 and 47.1% on M3, so the router's
time goes to pin access, not to congestion.

The first run of this route (droute-3) reached the same 0 violations and
then stopped in fill::

    [ERROR DPL-0050] No fillers found for RVTN.

The fill list held only the LVT fillers, and the filler placer fills each
gap with its neighbours' flavour. Nothing had been written, so the route
ran again (droute-4, the same passes and counts) after commit d1e9776 gave
fill the FILLER and FILLERxp5 cells of all three flavours, with no decap
after routing, and wrote the routed database before fill.

The ECO stage then read the routed database with extracted parasitics
(``build/fsync/logs/7_2_eco.log``)::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 33 endpoints with hold violations.
        final |       0 |      30 |            0 |    +0.0% |   5.030 |   0.000 | u_corr.carry_c1[0][236]$_DFF_P_/SI
    eco: 32 cells new, resized or moved; 64 nets routed again

Its detailed route, for those 64 nets, worked through the whole block again
(20% of the initial pass in 9 minutes, at 32 GB, against 4 minutes for the
same share of the first route), so it was stopped. The final stage now reads
the routed database, and the 30 hold buffers are not in the GDS. The ECO
round stays in ``make eco`` for a later run: it needs a detailed route that
keeps the routed nets' wires (for example, routing only the destroyed nets
in a region around each new buffer).

Final (``make gds``, run final-4, extraction with the kit's rules at both
corners in ``flow/scripts/final.tcl``):

==================  ==========
Figure              Value
==================  ==========
Setup WNS, clk      +27.0 ps
Setup WNS, ctrl     +600.8 ps
Setup TNS           0
Hold WNS, SS / FF   +3.0 / -2.7 ps
Hold TNS            -2.7 ps
Cells               90,740
SLVT                126 (0.14%)
Utilization         50.3%
==================  ==========

Extracted setup slack came out 16.8 ps better than global route's after
repair (+10.2 ps). The one hold miss at the fast corner runs from the
``scan_in[0]`` port to the first flop of chain 0, in the correlator
(``u_corr.g_delay[1].g_lane[1].line_im[0][80]``, slack -2.7 ps in
functional mode), the kind of path the ECO round repaired.

Routing the RTL of d069bd3
==========================

The RTL moved to d069bd3 (DVB-S2X b0, tracked frequency for predicted
headers, found frames handed on), and the flow of commit 6a81a86 ran from
synthesis with ``make gds THREADS=10`` (runs place-6 to final-6). Against
runs -3, that flow removes loadless buffers before scan stitching, sets a
50 ps clock slew target (which its repair does not see, as the sign-off run
showed), repairs hold to 10 ps at global route and estimates wires with the
RC fitted to final-4's extraction (``rc_fit.rst``).

The scan ports now reach their chains. On the clock-tree database every
``scan_in`` port net has its own name and one load, and no ``scan_in`` port
net was renamed. A trial of structure, equiv and crossings on that database
passed all three.

==========  ========  ==========  =========  ========
Stage       WNS (ps)  TNS (ps)    Hold fast  Cells
==========  ========  ==========  =========  ========
place-6     +23.1     0           (ideal)    88,596
cts-6       +28.9     0           +4.9       97,031
groute-6    +1.2      0           -0.9       97,031
(repaired)  +10.2     0           +9.8       98,616
final-6     -52.0     -2,539.8    -8.1       98,616
==========  ========  ==========  =========  ========

The route stage's repair inserted 1,585 hold buffers for the 10 ps margin at
the fast corner. Global routing had no overflow (M2 38.1%, M3 27.6%, M4 15.9%
of the tracks). Detailed routing took 90 minutes at ten threads and 37.6 GB
at the peak, with 28,115, 3,523, 2,337, 45, 8, 8 and 0 violations after the
passes.

With the wire RC fitted, global route no longer reads pessimistic, and the
extracted slack came out 62 ps worse than global route's, where final-4 came
out 17 ps better. The 83 setup misses of final-6 are mostly one tree
(``build/fsync/reports/final_paths.txt``)::

    max slow: 83 violating endpoints
      u_core_rst_sync.u_sync_stage2/QN        64
      u_hdr.u_angle_a.step_hot[0]/QN          13
      u_rot.g_symbols[7].held[25]/QN           3
    -51.95 u_core_rst_sync.u_sync_stage2/QN -> u_corr.g_pair[0].g_part[0].g_stage[17].held[0]/D

The core reset's synchronized release fans out through six placement
buffers (fan-outs 16 to 94, slews up to 179 ps) to the correlator's
synchronous resets, and its synchronizer sits 70 ps later on the clock tree
than the correlator's gated branch. Eight hold misses at the fast corner, the
worst -8.1 ps, are on the inputs of one buffer macro (lane 0, bank 4).

The ECO stage first repaired on extracted parasitics with buffering
(``repair_timing``), which stopped with RSZ-0074, since a routed database
holds no global routes to build a buffer tree from. Without buffering it
fixed setup by 55 resizes and 64 hold buffers, but the detailed route of
the 275 touched nets then routed the whole block again on top of the old
wires (1.4 million violations at 60% of its first pass), and it was stopped.

The ECO stage now swaps threshold flavours only. The three flavours of a
cell share its footprint and pin shapes, so no cell moves and no wire
changes. Setup takes every cell on the worst path one flavour faster (RVT to
LVT, LVT to SLVT, flops left out so that no scan path loses hold) until the
10 ps margin holds. Hold then takes cells on the worst fast-corner path one
flavour slower, one at a time, and keeps a swap only if setup keeps its
margin (``build/fsync/logs/7_2_eco.log``)::

    eco: 423 setup swaps in 25 rounds, setup 11.0 ps
    eco: no swap left on the worst hold path
    eco: 41 hold swaps, hold 4.1 ps at the fast corner

The hold misses sat on the lane-0 bank-4 macro inputs behind chains of
RVT hold buffers, so only their flops could go slower. The last path has no
swap left at 4.1 ps, short of the 5 ps margin but above zero.

That first version of the stage (commit 0c3a36f) wrote its database after
extraction, and extraction drops the router's patches (the short M2 and M3
rectangles that give vias their end caps). The final stage then streamed a
GDS without them (final-7). The sign-off run on final-7 was stopped once drc
and lvs had failed on it::

    fail rule/V1.M2.EN.2: 24846 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/M3.S.6: 1440 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS

The routing map was garbled on final-7's DEF for the same reason. The ECO
stage now writes its swaps as a list (``build/fsync/7_2_eco_swaps.tcl``, 465
cells), and the final stage applies them to the routed database before it
writes any view (final-8). The same run's slew step swapped one driver
faster (31 to 27 pins over the limit in the flow's view, see below), and no
hold swap had to be undone. drc and lvs pass on final-8.

=========================  ==========  ==========
Figure                     final-6     final-8
=========================  ==========  ==========
Setup WNS, clk             -52.0 ps    +11.0 ps
Setup TNS                  -2,539.8    0
Hold WNS, FF               -8.1 ps     +4.1 ps
Hold WNS, SS               +7.1 ps     +7.1 ps
SLVT cells                 220 (0.2%)  490 (0.5%)
Cells                      98,616      98,616
=========================  ==========  ==========

Not fixed by the stage: 31 load pins of one placement buffer (``place8412``)
exceed the 320 ps slew limit after extraction, the worst at 351 ps. Only a
stronger or second buffer would cure that, which needs placement and
routing. A slew margin in the route stage's repair is the likely fix for the
next run.

Run -7: reset copies, spread placement, clustered leaves
========================================================

Run -7 is ``make gds THREADS=10`` from an empty build folder on the RTL of
13d4e23, where the core reset reaches each unit through a registered copy,
with the flow of commit 8c104ef. Against run -6 it changes synthesis (arrays
mapped to flops first), the die (3:2, 252.720 x 168.480 um), the placement
density (0.55 for 0.62), the leaf clusters of the tree, a leaf buffer for
each macro clock, slew and capacitance repair at global route, extra hold
margin at the macro inputs in that repair, the via fit of ``rc_fit.rst``,
and a clock step in the ECO stage.

Placement and global route
--------------------------

At 0.62, run -6 packed the logic into four fifths of the core and left the
north-west corner empty. At 0.55 the logic covers the core except a strip
along the north edge west of the macros (``fsync_place.png``). Placement
closed at +28.4 ps, against +23.1 ps in run -6.

The tree builder clustered 18,196 registers at 0.523 per um2 into leaves of
12 sinks within 10.8 um (``build/fsync/logs/6_cts.log``). Before its repair
the tree cost 73 ps: the register tree starts with five delay buffers at
the root (about 130 ps) to balance the gated branches, and the worst path
then runs from a register leaf at 450 ps to a gated correlator branch at
383 ps (``build/fsync/reports/cts_start_paths.txt``). The tree's repair
took setup to +31.0 ps and hold to +5.0 ps at FF with 5,076 hold buffers.

Global routing had no overflow (M2 39.5%, M3 29.0%, M4 14.5% of the
tracks). Its parasitics cost 25.4 ps against the tree's result, and the
stage's repair took setup to +10.0 ps and hold to +8.8 ps at FF with 2,164
hold buffers, eight slew buffers and 21 threshold swaps. Its first try, with
a hold margin of 15 ps, found 7,506 endpoints under the margin, most of them
scan inputs, and made no step in 30 minutes, so it was stopped. The margin
went back to 10 ps, and the macros' clock pins got 10 ps more hold
uncertainty during this repair, since their inputs were the ones that lost
hold to extraction in final-8.

Detailed routing
----------------

The route stage took 94.8 minutes at ten threads, with a peak of 36.5 GB.

=========  ===========
Pass       Violations
=========  ===========
initial    26,345
1          2,828
2          1,858
3 to 6     48, 4, 4
7          0
=========  ===========

ECO and final stage
-------------------

Extraction cost 15.6 ps against global route (62.2 ps in run -6, most of it
on the core reset), leaving -5.6 ps before the ECO. The ECO stage's
threshold swaps took setup to +10.5 ps (251 setup swaps, six slew swaps),
and hold stayed at +5.9 ps at FF with no swap. The final stage's clock slew
check passed in both modes at TT: the worst sink pin is a macro clock at
39.0 ps, and the worst register clock 30.3 ps (71.2 ps in final-8). A first
ECO and final run of this routed database judged the pins inside the tree
too, where one delay buffer drives four leaf buffers at 64 to 69 ps; the
check now judges the sink pins, which the specification's limit is about,
and reports the tree's pins.

Not fixed: 49 load pins of three placement buffers with 47 to 96 loads
(``place6479``, ``place8223``, ``place6987``) read up to 366 ps at FF
against the 320 ps slew limit after extraction. The route stage's repair
ran with a 20% slew margin on global-route parasitics, which read these long
nets well below their extracted slew. The slew net of final-8
(``place8412``) was not on the core reset either: traced back in run -6's
routed database, it is driven through ``place8413`` by the flop
``u_hdr.u_angle_a.running``.

ECO with new cells
------------------

``flow/scripts/eco_route.tcl`` (``make eco_route``) is an ECO round that may
add and resize cells. It applies the ECO stage's swaps to the routed
database, reads that stage's extraction, runs ``repair_design`` with a 10%
margin, legalises, takes the wires off the nets of every changed cell, and
routes again. The routed database keeps its global-route guides (98,875 of
98,965 nets have them, and ``grt::have_routes`` is true after reading it),
so the incremental global route reroutes only those nets, and the detailed
router kept every other wire: its first pass reported 0 violations at 10%
and 20%, where the earlier attempt of run -6 had worked through the whole
block again. That earlier attempt had extracted in the same session, which
drops the router's patches, and this one reads the extraction from a file
instead. Whether that difference is why the earlier one rerouted the whole
block was not tested.

On final-9's routed database it inserted seven buffers in the nine nets
over their slew limit (``build/fsync/logs/7_3_eco_route.log``)::

    eco_route: 49 pins over their slew limit before the round
    [INFO RSZ-0038] Inserted 7 buffers in 9 nets.
    eco_route: 11 cells new, resized or moved; 22 nets routed again
    [ERROR DRT-1231] Pin u_est.u_cordic.x\[10\]$_DFFE_PP_/SE does not have access point

The detailed route then stopped four minutes in, on the scan enable pin of a
flop that the round had not touched. A second try also took the wires off
the nets of the 513 cells within 2 um of a changed cell (832 nets) and
stopped on the same pin. Pin access of that flop, not its wiring, is what
fails.

Two more tries on the same routed database, with the commit that adds the
fanout limit (``flow/scripts/open.tcl``) and locks every unchanged cell in
the round's legalisation:

* third try, with the neighbours' nets as in the second: 7 buffers, 7 cells
  new, 800 nets routed again; stopped on the same pin between 10% and 20%
  of the first pass, at 30 GB.
* fourth try, without the neighbours' nets, and with the fanout limit of 32
  in its repair (483 nets over it on this database): 749 buffers, 1,235
  nets routed again, max displacement 3.4 um; stopped on the same pin.

The flop never moved in any try (it is 163.350, 113.940 um, with the
neighbours of the routed database beside it, none of them swapped), and it
keeps one preferred access point on each pin in the database. Its scan
enable net (``net8870``, 50 pins, driven by the repair buffer ``wire8885``)
is the one that the rounds route again. So the legaliser is not the cause;
the failure follows that pin whenever its net is routed again in an
incremental session. The round is not in the chain to GDS. The chain
instead limits fanout to 32 in every repair, so that the placer's timing
repair no longer leaves the long nets of 47 to 132 loads whose extracted
slew broke the limit (run -8).

Run -8
------

Run -8 is the release run (``make signoff RECORD=1 THREADS=10`` from a clean
checkout of beaed4d). Its flow keeps every data net to 32 loads in every
repair (``set_max_fanout`` in the constraint reader of
``flow/scripts/open.tcl``, not a sign-off constraint). Global placement's
timing repair then split 519 nets over the limit, and the place stage's
port and scan enable trees took 1,829 buffers. The route stage repaired on
the estimate with the M3 capacitance factor (``rc_fit.rst``) and a setup
margin of 20 ps.

=========================  ==========  ==========
Figure                     Run -7      Run -8
=========================  ==========  ==========
Placed cells               88,807      90,912
Largest data net fanout    132         32
Setup after placement      +28.4 ps    +30.3 ps
Setup after global route   +10.0 ps    +20.1 ps
Overflow                   0           0
Route stage                94.8 min    71.4 min
Detailed route             36.5 GB     37.6 GB
Extracted, before ECO      -5.6 ps     -0.6 ps
Pins over the slew limit   49 (FF)     0
=========================  ==========  ==========

Detailed routing went 25,905 / 2,749 / 1,698 / 47 / 0 violations in 52
minutes. On the flow's extraction the ECO stage found no pin over its slew
limit, and 175 setup swaps in 10 rounds and 2 hold swaps took setup from
-0.6 ps to +10.0 ps and hold at FF to +5.6 ps.

Slack lost to the clock tree
----------------------------

``make check-margins`` measures the slack lost from the placement's result
(ideal clocks) to the first timing after the tree is built, before the
tree's repair. It was 73.3 ps in run -7 and 64.4 ps in run -8, against the
20 ps place margin. The worst path of run -7 at that point launches from an
input register on the register tree at 450.1 ps and captures in the
correlator's product stage behind its clock gate at 383.3 ps::

    clk (in)                          47.9
    delaybuf_37_clk ... delaybuf_41   198.6   five delay buffers
    clkbuf_regs_0_clk ... leaf_204    450.1   register tree
    ...
    clk (in)                          47.7
    clkbuf_0_clk ... clkbuf_leaf_0    224.4   tree of the clock gates
    delaybuf_18 ... delaybuf_20       293.5
    u_corr.u_product_icg GCLK         316.0
    clkbuf_4_5_0_u_corr.product_clk   383.3
    clock reconvergence pessimism     0.0

The builder puts the 183 clock gates on a tree of their own ("Clock net
clk for macros has 183 sinks" in the tree log) and the 6,158 registers on
another, so the two share only the clock port. Almost the whole latency is
uncommon to launch and capture and carries the 5% OCV both ways, and no
reconvergence pessimism is given back. The register tree also carries five
delay buffers at its root to match the gated branches.

Four trials on run -7's placement with the tree stage cut after its first
timing, at three threads each:

=====================================  ==========================================
Trial                                  Result
=====================================  ==========================================
As built                               -44.9 ps, the same as run -7 at ten threads
``-balance_levels``                    CTS-0132 (obsolete), the same tree
``-delay_buffer_derate 0.5``           the same tree, arrivals equal to 1 fs
Mean capture latency per gated branch  -25.4 to +33.9 ps around the register
                                       tree's mean of 380.0 ps; the product
                                       stage's branch +5.3 ps
Four delay buffers ahead of the four   those branches within 6.1 ps of the
branches over 15 ps early              mean; worst slack still -44.9 ps
=====================================  ==========================================

The gated branches are balanced on average, so delaying early branches
would not remove the loss. The loss sits in the tree's shape: launch and
capture should share most of their latency, which needs one trunk for gates
and registers. The builder's split has no switch in this version, so the
trunk is built in our own script after the builder has run.

One trunk for gates and registers
---------------------------------

``flow/scripts/cts_trunk.tcl`` keeps the builder's register tree and the
gated branches below the gates, and removes the gates' own tree (89
buffers) and the five delay buffers at the register tree's root. Each gate
then needs its clock pin to arrive at the register leaves' mean latency less
the latency of its own branch, which runs from 82 ps (a configuration entry
of nine registers) to 204 ps (the correlator's chain, 2,368 registers). The
gate picks the register tree net whose arrival suits that best, and nearby
gates on the same net share a tap buffer.

The trials ran the tree stage on run -8's placement up to its first timing,
at four threads. The builder's tree gave the same -34.1 ps as run -8 at ten.

=====  ==========================================  ========  =========  ==============
Trial  Gates on the register tree                  WNS (ps)  Hold SS    Gate clock pin
                                                             (ps)       slew (ps)
=====  ==========================================  ========  =========  ==============
A      builder's tree (run -8)                     -34.1     -73.8      n/r
B      directly, no load limit                     -5.2      -113.2     138 on one net
D      directly, up to 8 loads a net               -46.9     -83.3      n/r
E      BUFx4 taps of up to 8 gates, any distance   -36.5     -89.8      n/r
F      E, nets within 30 um only                   +17.3     -105.8     72.8
H1     F, BUFx8 taps of up to 6 within 15 um       +8.1      -66.1      35.8
H2     F, BUFx4 taps of up to 4 within 15 um       +15.8     -95.2      44.5
=====  ==========================================  ========  =========  ==============

Slews are the worst gate clock pin at the slow corner on placement
parasitics (trials F to H2 only). In B the nearest nets took the 125
configuration gates, one of them 48 loads (111 fF, 138 ps). In D and E the
gates reached across the die to upper nets whose latency suited them, and
the long wires slowed those nets and every register below them: the
register leaves moved from 323 ps to about 450 ps, so every gated branch
ended early against them. Keeping each gate within 30 um of its net (F)
fixed that, and smaller taps (H2) kept the gate clock pins under the flow's
50 ps target. H2 is the flow's setting from commit c6dbe3a. Its register
leaves sit at 352 ps, against about 460 ps with the builder's tree. The
worst path of H2 runs between two ungated registers and shares its clock
down to the first level of the register tree (17.7 ps of reconvergence
pessimism given back). Its launch leaf is 49 ps later than its capture
leaf, because taps moved one level up are not held to the fanout limit and
loaded one third-level net with 18 pins (31.9 fF). The gated branches end -26 to +133 ps around the register
leaves. The late ones are the configuration entries and the data buffer's
write gates, whose registers hold settings or take writes, so their late
clocks cost hold repair rather than setup.

Run -10 with the trunk
~~~~~~~~~~~~~~~~~~~~~~

Run -10 is ``make signoff RECORD=1 THREADS=10`` from a clean checkout of
c6dbe3a, the first commit with the trunk. Its placement equals run -8's, and
its tree stage repeated trial H2 exactly (the tree is the same at four and
at ten threads). Slack at each step, against run -8 on the builder's tree:

===============================  ==========  ==========
Step                             Run -8      Run -10
===============================  ==========  ==========
Placement                        +30.3       +30.3
Tree, first timing               -34.1       +15.8
Tree, after repair               +29.7       +30.1
Global route, first timing       +1.5        +7.1
Global route, after repair       +20.1       +20.5
Extraction (ECO start)           -0.6        -2.4
Final                            +10.0       +10.2
Hold at FF, final                +5.6        +6.3
Cells, final                     99,737      98,013
Route stage                      71.4 min    81.1 min
===============================  ==========  ==========

The slack lost from each stage's result to the next stage's first timing
(``make check-margins``) became 14.5 ps from placement to the tree against
the 20 ps margin (64.4 ps before) and 23.0 ps from the tree to global route
against 30 ps (28.2 ps). Global route to extraction lost 22.9 ps against
20 ps (20.7 ps before), so the check still fails. The worst extracted path
is now a clock gating check: the enable of an estimator slot gate, driven
from a register at 360.7 ps through a net of 15 loads and two placement
buffers of 20 and 14 loads, against the gate's clock at 216.1 ps, which the
trunk hangs early because the gate's own branch is long. The estimate read
that path at +27.1 ps. Extraction made the data path 30.9 ps slower (the
nets of many loads read 5% to 14% more capacitance extracted) and both
clocks earlier, the launch by 19.4 ps and the capture by 14.2 ps
(``rc_fit.rst``).

The sign-off run on final-11 failed one item, the port skew of clk at SS:
a scan chain end behind the history gate (``u_fly.history[6][0]``, last
flop of chain 12) at 292.9 ps against the port registers' mean of 343.3 ps,
0.4 ps over the 50 ps bar. The flow's own extraction had the same register
35.5 ps early, and ``check-port-skew`` did not count scan chain ends at all,
so neither saw it. The check now reads the 141 registers that sign-off
reads, and fails on the tree databases of both run -9 (40.4 ps) and run -10
(58.2 ps) against its 30 ps bar at the tree stage. The ECO stage now makes
the leaf driver of a port register more than 30 ps from the mean one
flavour slower or faster before its timing repair (11 leaf drivers on run
-10's routed database). Balancing the port registers belongs in the tree
stage itself, where the trunk should hold every port register's branch to
the mean.

Scan chain ends without a clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run -10's tree database, the 141 port registers of clk read by
``check-port-skew`` at SS split cleanly in two. The 20 whose clock comes
through a clock gate are all scan chain ends, and they lay from 34.1 ps
before to 58.2 ps after the mean (``u_fly.history[6][0]`` early behind the
history gate, ``u_corr.g_pair[0].g_part[0].g_stage[16].held[11]`` and the
configuration entries late). The 121 without a gate, the data ports'
registers and the other chain ends, lay within 27.1 ps of each other
(-19.5 to +7.6 ps from the mean). The chains follow the clock nets, so nine
of the fifteen clk chains held only gated flops and ended on them.

Since 482d9a3 the stitching takes each chain's first and last flop from the
flops of its clock without a clock gate, the one nearest to the chain's own
end, from whichever chain holds it; the last is still no synchronizer's
first stage. On run -10's placement (5_1_global.odb stitched again) every
chain then starts and ends on an ungated flop, the chains hold 1,179 to
1,188 flops, and the stitching takes 51 s against 27 s.

That was not enough. On the first tree of run -11's placement, made with
ungated chain ends, ``check-port-skew`` still failed at 42.5 ps: ungated
leaves lie from 29.0 ps before to 42.5 ps after the mean, and the worst
were chain ends again (``u_cfg.regs.hold_address[2]``, last flop of chain
5). Which flop ends a chain only matters once the tree exists, so since
ef713f6 the tree stage chooses again (``flow/scripts/chain_ends.tcl``): an
end more than 10 ps from its clock's port register mean at SS gives its
place to the ungated flop whose clock arrives nearest to the mean, within
20 um, or 40 or 80 um where none nearer lies within 10 ps. The flop taken
leaves its chain, whose neighbours are joined, and only scan inputs and the
scan port buffers' inputs are connected again. On that tree 17 ends moved
and clk's port registers went to -17.4 to +15.2 ps around their mean; a walk
of the chains found all 18,009 flops in 16 whole chains.

Run -11: estimates fitted to extraction, chain ends, gate latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run -11 is ``make signoff RECORD=1 THREADS=10`` in a clean checkout with
an empty build folder. Its flow changed four times while it ran, each time
on what its latest stage showed, and make then redid the stages whose
inputs had changed. The attempts, each stopped at the stage named:

================  =======  ==================================================
Attempt           Commit   What it showed, and why it stopped
================  =======  ==================================================
11a, route        482d9a3  Ungated chain ends. Tree +30.1 ps; ``check-port-skew``
                           still failed at 42.5 ps on an ungated chain end
                           (``u_cfg.regs.hold_address[2]``), so chain ends are
                           chosen again on the tree.
11b, route        ef713f6  Fitted estimates and ends chosen on the tree.
                           Placement +26.0 ps, tree first timing -14.8 ps
                           (40.8 ps lost, on a path between two correlator
                           gates on different tree levels), tree +29.0 ps,
                           global route first timing +20.4 ps corrected
                           (+27.0 ps as estimated, 8.6 ps lost). The ends
                           taken from other chains left the clk chains at
                           1,177 to 1,188 flops, which ``check-floorplan``
                           failed in a CI trial, so ends now trade places.
11e, route        79c46b2  Placement margin 45 ps. Placement +46.1 ps, tree
                           first timing -40.3 ps: 86.4 ps lost on the enable
                           of an estimator slot gate, whose clock pin the
                           tree puts 134 ps before the launching register's.
                           Tree +31.6 ps, global route +20.5 ps corrected at
                           its start (+26.3 ps as estimated, repair margin
                           25.8 ps) and +23.2 ps after repair, hold +10.0 ps
                           at FF. Stopped for the gates' latency before the
                           tree.
11, to sign-off   d6caf6c  Gates' expected latency as a negative ideal
                           latency on their clock pins in global placement
                           and placement (``gate_latency.tcl``).
================  =======  ==================================================

With ideal clocks, a clock gate's enable had the whole period in the
placement stages, where after the tree it loses the latency below the gate
(80 to 207 ps on run -11's tree). The expected latency below each gate,
52.7 + 13.26 ln(fanout) ps fitted to the 183 gates of attempt 11e's tree
(rms 5.8 ps, at most 51 ps off), now goes onto the gate's clock pin as a
negative ideal latency, with an explicit zero on every register's clock
pin, since the latency would otherwise reach the registers behind the
gate. On 11e's placement the worst slack read +46.1 ps without the model and
+14.6 ps with it.

A trial beside run -11 held the taps moved one level up to the trunk's
fanout limit of 8 (run -10 had loaded one third-level net with 18 pins).
On run -11's placement, with four threads and otherwise run -11's flow, 23
taps moved up and 36 stayed where the net above was full (56 moved in run
-11). The tree's first timing read +2.3 ps against +2.1 ps, and after the
tree's repair +31.8 ps against +30.2 ps, hold +5.0 ps at FF in both, with
96,492 cells against 96,653; the gated branches ended -17.6 to +156.1 ps
around the register leaves against -18.9 to +150.3 ps. The tap input slew
was not measured, and the change is not in the flow.

Run -11's stages (commit d6caf6c), with the slack lost from each stage's
result to the next stage's first timing (``make check-margins`` on
final-14, against each stage's margin):

===============================  =========  =================
Step                             Slack      Lost / margin
===============================  =========  =================
Placement, after repair          +45.7 ps
Tree, first timing               +2.1 ps    43.6 / 45
Tree, after repair               +30.2 ps
Global route, first timing       +14.0 ps   16.2 / 30
Global route, after repair       +26.9 ps
Extraction (ECO start)           +10.2 ps   16.7 / 20
Final                            +10.2 ps   0.0 / 10
Sign-off (final-14)              +10.2 ps   0.0 / 20
Hold at FF, final                +5.2 ps
Cells, final                     98,952
Route stage                      87 min
===============================  =========  =================

Global-route figures are on the corrected parasitics. The tree's first
timing lost most on a path between two ungated registers whose clocks part
at the tree's first level (launch 372.3 ps, capture 314.2 ps with the early
derate). The ECO stage found nothing to swap: setup +10.2 ps and hold
+5.2 ps at FF on its extraction, inside its margins of 10 and 5 ps. Detailed
routing ended with no violation, and the route stage took 87 minutes.

The sign-off run on final-13 (run -11 to GDS) failed one item, the port
skew of clk at SS: ``out_frame_q[0]`` at 305.7 ps against the port
registers' mean of 358.6 ps, 52.9 ps early against the 50 ps bar. The
register hangs straight on a level-6 net of the register tree
(``clkbuf_6_56__f_clk_regs``) instead of a leaf buffer. The tree stage's own
check read the port registers within 21.9 ps of their mean on the
placement estimate, and the flow's extraction had this register 26.9 ps
early, under the ECO stage's 30 ps target, so nothing swapped it. The
sign-off extraction put it 19.2 ps earlier and the mean 6.8 ps later. The
ECO stage's target is now 20 ps (``flow/settings/eco_port_skew.tcl``, a
file of its own because the tree stage reads ``eco.tcl`` for the port
lists), which made the level-6 driver one flavour slower. final-14 is the
ECO, final and GDS stages run again in the same build folder.

A first try at that change edited ``eco.tcl`` and so restarted the tree
stage, which was stopped within two minutes; stage.py had already removed
the tree stage's stamp. The tree's inputs were the same as when 6_cts.odb
was built at 11:35 (``git diff d6caf6c`` on every input: none) and the
database had not been written since, so the stamp was written again with
stage.py's own digest of those inputs, and make kept the tree and the
route. The tree stage's log of run -11 was overwritten by the stopped
tries; its figures above come from its reports, which were not.

Run -13, trunk taps under the fanout limit
------------------------------------------

Run -11's tree moved 56 late taps one level up without looking at the
fanout of the net they joined. Commit 1b97c6f moves a tap only onto a net
that has fewer than the trunk's eight loads, as in trial J1 above. On the
placement estimate at TT, the worst tap input slew on the tree database was
66.3 ps in run -11 and 58.2 ps with the limit. Run -13 is ``make signoff
RECORD=1 THREADS=10`` from a clean checkout of 1b97c6f with an empty build folder. Its placement equals run
-12's, and the tree gave J1's figures at ten threads as it had at four::

    cts_trunk: clk: 23 taps moved one level up, 36 left under a full net

===============================  =========  =========  =================
Step                             Run -12    Run -13    Lost / margin
===============================  =========  =========  =================
Tree, first timing               +2.1 ps    +2.3 ps    43.4 / 45
Tree, after repair               +30.2 ps   +31.8 ps
Global route, first timing       +14.0 ps   +21.1 ps   10.7 / 30
Global route, after repair       +26.9 ps   +27.8 ps
Extraction (ECO start)           +10.2 ps   +2.8 ps    25.0 / 20
Final                            +10.2 ps   +17.1 ps   0.0 / 10
Hold at FF, final                +5.2 ps    +6.5 ps
Cells, final                     98,952     98,628
Route stage                      64.4 min   59.2 min
===============================  =========  =========  =================

The sign-off run on final-16 ended ``SIGNOFF PASS`` with 28 groups passed
(setup +17.1 ps, hold +6.5 ps at FF, clock slew 32.5 ps at TT, port skew of
clk 47.6 ps), and six of our eight checks passed. Two failed::

    check-rc: FAIL ... worst setup slack 27.85 ps estimated, 2.75 ps extracted
    check-margins: FAIL ... global_route to eco_start loses 25.0 ps against a margin of 20 ps

The per-layer figures stayed within 3.9% (C) and 1.4% (R). The worst path
at the ECO stage's start runs from ``u_cfg.regs.hold_address[0]`` into the
LENGTH table's write decode, through a QN output with ten loads and 16.3 fF
(208.8 ps slew) and three placement buffers with 15 to 28 loads. It was not
the worst path at global route, and its slack there was not read, so how
much of the 25 ps comes from the estimate on those nets is not known. The
ECO's 30 threshold swaps took it to +17.1 ps.

The tree change did not cause this loss as far as the records show (the
tree itself improved), but the run does not pass our own checks, so the
change was taken out of the flow again and release 1.1 stays the flow on
main. The run shows that the global-route estimate's 20 ps bar, met by
16.4 ps on run -11, is not met on every tree and route of the same
placement.
