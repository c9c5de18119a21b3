fsync integration notes
=======================

The demodulator chip holds four copies of fsync, one for each carrier channel.
Each copy takes symbols from timing recovery, which abuts its west edge, and
hands them to the demapper on its east edge. The control network reaches it on
the south edge. A copy is one flat ASAP7 block with 16 fakeram7_256x32 macros,
clocked at 1.0 GHz (``clk``) and 400 MHz (``ctrl_clk``).

The block goes to integration as its final database together with the flow
scripts, the technology set-up and the wire RC correlation record, and with the
views listed below. This is release 1.3, whose final database is final-21
from run -18, built on the RTL of 3740fc2, which mends five functional
defects of release 1.1. final-21 has the registered core reset copies and
the 252.720 x 168.480 um die. Release 1.2 was final-19 from run -16,
release 1.1 was final-15 from run -12, and release 1.0 was final-10. The
figures quoted here come from final-21 and are collected in the tables under
Figures.

Views
-----

``make views`` writes the views from the final database into
``build/fsync/views``, and ``make check-views`` reads each of them back
against that database. ``make signoff`` runs both.

==================================================  =====================================================
File                                                Contents
==================================================  =====================================================
``fsync.gds``                                       The whole layout, M1 to M9. The 16 macro instances
                                                    refer to an empty fakeram7_256x32 cell, because the
                                                    kit has no layout for the macro.
``fsync.lef``                                       Abstract of the block
``fsync.v``                                         Final netlist without tap and filler cells, with the
                                                    scan chains stitched
``fsync_ss.spef``, ``fsync_ff.spef``,               Extracted parasitics, the same extraction each
``fsync_tt.spef``
``fsync_func.sdc``, ``fsync_shift.sdc``             Constraints of each mode, every value resolved
``fsync_<mode>_<corner>_max.lib``, ``_min.lib``     Timing models, func and shift at SS, FF and TT
==================================================  =====================================================

The abstract's outline is the die. The signal pins are the placed pins on M4
and M5, and VDD and VSS are the M9 straps. M1 to M6 and M8 are obstructed over
the whole die except for one minimum spacing round each signal pin, so that
the chip can reach the pins from outside the edge. M7 is obstructed outside
the 21 reserved bands, and the bands are left open because the block has no
wire, via or strap in them. M9 holds only the supply pins. The LEF gives no
symmetry, so the block is placed in R0 only.

Each SDC is the project's constraints as read on the final database with SS,
FF and TT loaded, written back by write_sdc. The port delays refer to the
clock pin of the register nearest the mean clock arrival at all three
corners, so one file serves every corner and needs only ``fsync.v`` and the
libraries. Times are in ps and capacitances in fF. With a corner's SPEF it
gives the same worst setup and hold slack as the project's constraints on the
database. ``make check-views`` on final-21 found the two within 2 ps at
every corner in both modes.

The kit has a single set of extraction rules, and the SPEF files of the
corners carry the same wire values. The block's DRC and LVS took each macro as
its LEF pins, and the chip's checks will have to do the same. Note that the
kit's simulation model of the macro ORs the new data into the old word on a
write. A chip simulation that includes fsync must use a model whose write
replaces the word, like ours in ``sim/fakeram7_256x32.sv``, or the outputs
will not match.

Placing the block
-----------------

The core is 246.240 x 164.160 um and was fixed at RTL freeze. Around it the
die keeps a margin of 2.160 um on the north and south edges, which holds the
outer rails and their vias. The die has to be a 3:2 rectangle like the core.
Its width is then 1.5 x 168.480 = 252.720 um, and the east and west margins
come to (252.720 - 246.240) / 2 = 3.240 um. The die is therefore 252.720 x
168.480 um (42,578 um2), with the core from (3.240, 2.160) to (249.480,
166.320) um. The specification's limit on the die area is 42,579 um2.

The macros sit in the east half of the core, lane 0 along the north edge and
lane 1 along the south edge, and they draw most of the block's current. The
correlator and decoder fill the west half next to the symbol inputs. The block
has been analysed in R0 orientation only. Neither the M7 bands nor the M9
straps are symmetric about the block's centre, and a mirrored copy would put
them at other places on the chip's track grid.

Pins
~~~~

==========  =====  ====  ===========================================  =============================================
Edge        Layer  Pins  Ports                                        Span
==========  =====  ====  ===========================================  =============================================
West        M4     49    ``in_valid``, ``in_i0``, ``in_q0``,          whole edge, 2 um clear of the corners
                         ``in_i1``, ``in_q1``
East        M4     61    ``out_*``                                    between the banks, 46.16 to 122.32 um from
                                                                      the south edge
North       M5     2     ``clk``, ``rst_n``                           within 5 um of the vertical centre line
South       M5     105   ``ctrl_clk``, ``ctrl_rst_n``, ``cmd_*``,     west half, from 2 um to 2 um short of the
                         ``rsp_*``, ``scan_*``                        centre line
==========  =====  ====  ===========================================  =============================================

The pin placer sets the positions inside each span, at least 0.192 um apart,
and they change from run to run. The LEF that comes with the database gives
them.

M7 reservation
~~~~~~~~~~~~~~

The block routes signals on M2 to M7 and leaves about a third of the M7
tracks to the chip's converter and FEC buses. These tracks lie in 21 bands of
3.968 um (62 tracks at the 64 nm M7 pitch) every 11.904 um, which run north to
south over the full height of the die. The bands are placed from the die's
west edge, and widening the die for final-9 did not move them. The first
covers 3.952 to 7.920 um and the last 242.032 to 246.000 um. East of the last
band the block keeps the whole strip of M7 up to the die edge. M7 tracks lie
at 0.016 + 0.064 n um from the west edge, and the band edges fall halfway
between tracks.

Over the block the chip may route only inside these bands. Between them M7
carries the block's power landings and a few of its signal wires, and M8 and
M9 hold its power grid. The route stage keeps those signal wires 0.16 um
clear of the power landings, with 82 keep-outs beside them. The chip's wires
in the bands were not part of the block's analysis. No crosstalk analysis has
been run on the block, and their coupling into the block's M6 and M7 wires is
not covered.

Power hook-up and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps (M5 denser over the macros),
short M7 landings between the bands, M8 straps at a 12 um pitch and M9 straps
at a 23.808 um pitch. The supply pins are the M9 straps, ten for VDD and
eleven for VSS in final-21, each 1.6 um wide and running north to south over
the core height. They are placed from the die's west edge, the VSS straps
centred at 11.360 um plus multiples of 23.808 um and each VDD strap 3.6 um
east of its VSS strap. The eleventh VSS strap, centred at 249.440 um over the
east edge of the core, has no VDD strap beside it, because that strap would
fall outside the die. The chip's grid must reach each strap along its length.
The block's drop was computed with the straps held at the supply over their
whole length. A strap fed only at its ends would add a drop along it that is
not in the block's figure.

The specification's limit of 2% per rail covers the whole path from the
chip's supply to a cell, and the drop in the chip's grid adds to the drop in
the block. The block's share is 1.6% (11.2 mV), from its M9 straps down to
the cells. That leaves 0.4% (2.8 mV of the 0.7 V supply) for the chip's grid
up to the straps, with all four copies drawing their power. The block's
sign-off checks the full 2%, so its figure has to be read against the 1.6%
share. The worst drop of final-21 is on VDD and stays inside that share by
0.56 mV (see Figures). The block's drop is an estimate because most of the
power behind it is the macros' (see below).

Clocks and resets
-----------------

============  ==========  ========  ========================  ========================================
Clock port    Functional  Shift     Uncertainty               Source
============  ==========  ========  ========================  ========================================
``clk``       1.0 GHz     100 MHz   30 ps setup, 8 ps hold    a quarter of the 4 GS/s converter clock
``ctrl_clk``  400 MHz     100 MHz   75 ps setup, 8 ps hold    control network, asynchronous to clk
============  ==========  ========  ========================  ========================================

The two clocks need no phase relation. Register accesses cross between them
inside the block through a request and acknowledge handshake with two-stage
synchronizers, and the chip needs no constraint between them. The uncertainty
in the table is what the block was timed with. The jitter of the clocks that
the chip delivers must fit inside it.

Port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The chip's clock tree must therefore treat
``clk`` and ``ctrl_clk`` as sinks with the block's insertion delay, so that
the block's port registers take the edge together with the registers of timing
recovery, the demapper and the control network. The port registers sit close
to that mean (see Figures). The block was timed with a BUFx2_ASAP7_75t_R
driving each input, the clock pins included, and a slower edge at the pin
lengthens the insertion delay. With that driver the ``clk`` net reads
48.3 ps at the pin and 54.1 ps at the first tree buffer at TT in the flow's
clock slew check on final-21, and the chip's edge should be no slower.

Resets
~~~~~~

Each domain has its own active-low reset. ``rst_n`` and ``ctrl_rst_n`` may be
asserted at any phase of their clocks, and each is released through a
two-stage synchronizer of DFFASRHQNx1 flops in its domain
(``u_core_rst_sync``, ``u_ctrl_rst_sync``). These four flops are the only ones
with an asynchronous clear, and they stay out of the scan chains. The other
registers reset synchronously and see a reset only on clock edges. The clocks
must therefore keep running for a reset to take effect.

The core reset is not wired from the synchronizer to the units. Eight
registered copies (``fsync_rst_copy``, one DFFHQNx1 each) take the
synchronizer's output, ``u_rst_top`` for the top-level registers and one for
each unit (``u_rst_corr``, ``u_rst_hdr``, ``u_rst_fly``, ``u_rst_est``,
``u_rst_dbuf``, ``u_rst_rot``, ``u_rst_cfg``). A copy drives only its own
unit, which lets the placer put it among that unit's registers, and no reset
net has to cross the block within one clock. The copies follow from run
final-6, where the synchronizer's release reached the correlator through six
placement buffers and missed setup by 52 ps, and final-9 is the first final
database built with them. They add one clock to the release. If ``rst_n`` is
first seen high by the synchronizer at clock ``e``:

=========  =====================================================================
Clock      Event
=========  =====================================================================
e          the synchronizer's first stage clocks in a 1
e + 1      the synchronizer's output rises and the output gating opens
e + 2      the eight copies release the units
e + 3      the units leave reset, and the inputs at this edge are the first
           captured
e + 2,067  the symbol captured at e + 3 reaches the output ports
=========  =====================================================================

Until then the outputs stay at zero, because the buffer's SRAM words are not
cleared (*fsync specification*, section Resets). When ``rst_n`` falls, the
synchronizer's output falls at once. ``out_valid``, ``out_frame``,
``out_pilot``, ``out_i*``, ``out_q*``, ``out_modcod`` and ``out_type`` are
gated with it and drop to zero without waiting for a clock edge. The units
clear at the second clock edge after the fall. Since the outputs fall
asynchronously to ``clk``, the demapper should be reset with ``rst_n`` as
well, or ignore the clock in which ``rst_n`` falls.

``ctrl_rst_n`` resets the control side straight from its synchronizer,
without copies, because that domain is small and sits next to the south pins.
``cmd_ready`` and ``rsp_valid`` fall with ``ctrl_rst_n`` at once. The control
network's ends of both streams must be reset with ``ctrl_rst_n`` (*fsync
interface*, section Integration notes). After a control reset the parser takes
the first word it accepts as the header of a new packet. A network end that
kept part of an older packet would have that part parsed as a command. A word
offered in the clock in which ``ctrl_rst_n`` falls can also be counted by one
side and not by the other unless both are reset together.

A reset of one domain leaves the other working. A control reset changes no
register setting, and while the core is in reset the control side answers
register accesses with status 4. The core's end of the register handshake
(its request synchronizer, service pipeline and acknowledge) has no reset, so
a request that meets a core reset is still answered, and the reply's status
tells whether the access was carried out.

Scan
----

All flops except the four synchronizer flops are scan flops, and they form 16
chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the
``clk`` flops and chain 15 the ``ctrl_clk`` flops. No chain crosses between
the clocks, and none needs a lockup latch. The chains are stitched by location
after global placement, which makes their order differ from run to run, and
the netlist of each run gives it. The first and the last flop of every chain
have no clock gate in front of them: the placement stage takes the nearest
ungated flop for each end, and once the clock tree is built an end whose
clock arrives more than 10 ps from the mean of its clock's port registers
gives its place to the ungated flop, within 20 to 80 um, that arrives
nearest to that mean. The scan ports' registers therefore stay with the data
ports' registers in clock arrival. ASAP7's scan flops have only an inverted
output, and the data inverts at each flop it passes.

=============  ============  ==================================  =========
Chains         Clock         Flops per chain                     Run
=============  ============  ==================================  =========
0 to 14        ``clk``       1,221, or 1,222 (chains 7 and 14)   final-21
15             ``ctrl_clk``  235                                 final-21
=============  ============  ==================================  =========

The ``clk`` chains hold 18,317 flops. The eight reset copies are among them,
because the scan stage converts all flops other than the synchronizers.

In shift mode ``scan_en`` is 1, both clock ports carry a 100 MHz shift clock,
and the clock gates are held open through their test enables. Each port has a
budget of 4 ns each way, 40% of the 10 ns period. ``scan_en`` is a constant in
each mode. Its change between shift and capture is not timed, and the tester
must let it settle before the next clock edge. ``rst_n`` and ``ctrl_rst_n``
should be held high during test, which keeps the synchronizer outputs high.
The core units then take their resets from the copies on the chains.

Capture runs with ``scan_en`` at 0 and is timed by the func mode. Hold between
``clk`` and ``ctrl_clk`` is checked in neither mode, because the clocks are
asynchronous in operation. A capture must therefore pulse one domain at a
time, or the chip's test must mask the flops that take data from the other
domain. The macros' address, enable and data registers are on the chains.
The macros are thus read and written at random during shift, and their
contents do not survive a scan load. The block contains no memory test logic.

What has been run is a simulation of shift through all 16 chains of the final
netlist (``make check-scan-shift``). No ATPG has been run, and there is no
fault coverage figure. Shift power has not been computed.

Port timing
-----------

The budgets are those of ``constraints/fsync_func.sdc`` and
``constraints/fsync_shift.sdc``. The outside column is the ``-max`` input or
output delay, the part of the period that the chip uses. The block keeps the
rest, from which its uncertainty is taken. All ``-min`` delays are 0. The chip
must not change an input before the reference edge, and an output changes no
earlier than that edge.

===============  ===============================================  ==========  ========  ========  ======
Interface        Ports                                            Clock       Outside   Block     Shift
===============  ===============================================  ==========  ========  ========  ======
Symbols in       ``in_*``                                         ``clk``     400 ps    600 ps    4 ns
Symbols out      ``out_*``                                        ``clk``     450 ps    550 ps    4 ns
Control in       ``cmd_valid``, ``cmd_data``, ``cmd_last``,       ctrl_clk    1,250 ps  1,250 ps  4 ns
                 ``rsp_ready``
Control out      ``cmd_ready``, ``rsp_valid``, ``rsp_data``,      ctrl_clk    1,250 ps  1,250 ps  4 ns
                 ``rsp_last``
Scan, clk        ``scan_in[14:0]``, ``scan_out[14:0]``            ``clk``     400 ps    600 ps    4 ns
Scan, ctrl_clk   ``scan_in[15]``, ``scan_out[15]``                ctrl_clk    1,000 ps  1,500 ps  4 ns
===============  ===============================================  ==========  ========  ========  ======

The scan ports keep a budget of 40% of their clock's period in func mode,
because the chains stay connected there. ``rst_n`` and ``ctrl_rst_n`` are
asynchronous and have no budget. Inside the block each is bounded by one
period of its clock from the pin to its synchronizer, with no hold check, and
the chip only has to deliver a clean edge. Each input is timed with a
BUFx2_ASAP7_75t_R driving it, and each output with a load of 4 fF. A longer
wire to the demapper has to be timed with the Liberty model at its real load.

No path runs from an input port to an output port, and none passes through a
macro. The longest output paths are those of the output gating, which run
from the core reset synchronizer to the east edge. They set the worst output
slack of final-21 (see Figures).

Each pair of models comes from a session with one corner loaded.
write_timing_model reads the database with its parasitics and the mode's
constraints without driving cells, because the tool counts the clock port's
driving cell into every arc. Its arcs leave out the 5% OCV derates, so every
port arc is moved by the difference between the port's slack in the flat
netlist and in the raw model. It also gives each output one clock-to-output
arc, from the longest path, which a hold check would take as well. The
``_max`` library keeps the longest path and the ``_min`` library the
shortest, and the chip reads both files of a corner:

.. code-block:: tcl

   read_liberty -corner ss -max fsync_func_ss_max.lib
   read_liberty -corner ss -min fsync_func_ss_min.lib

The arcs already carry the block's derates, so the chip must not derate the
block's instances again. The models hold setup and hold arcs from every data
and scan input to ``clk`` or ``ctrl_clk``, and clock-to-output arcs to every
output as tables over the load. The block's clock latency is inside the arcs.
Input arcs are single values for an ideal input edge. ``rst_n`` and
``ctrl_rst_n`` keep the tool's raw arcs, because the block bounds them by a
maximum delay that ignores clock latency, and the chip must bound these
resets itself. In shift mode the functional inputs keep arcs against the
shift clock, and every scan port has arcs.

OpenSTA passes no clock edge through a clock gate whose SE is held at 1. With
the shift constraints as handed off, which hold ``scan_en`` at 1 on its port,
the registers behind the 184 clock gates are therefore untimed in OpenSTA.
The model session moves that case value from the port to the scan flops' SE
pins, so that the gates pass the clock. Before this was done, the shift models
had no arcs for the ten chains that start or end behind a gate (``scan_in[0]``
to ``scan_in[7]``, ``scan_in[13]``, ``scan_in[14]``, ``scan_out[0]`` to
``scan_out[6]`` and ``scan_out[12]`` to ``scan_out[14]``), and the views of
release 1.0 carry that gap. The views of release 1.1 and later are built
with the fix. A chip that times shift mode flat in OpenSTA has to hold the
scan enable at the flops in the same way. The sign-off command times all 16
chains in shift mode on final-21. The models do not cover:

* the register-to-register paths and the crossing between the clocks, which
  are signed off in the block,
* coupling noise, since no crosstalk analysis has been run.

The moves that the flow applied to the func models of final-21 are listed
below, from its fit reports. The output arcs of the ``_min`` library move
furthest, because the raw arc follows the longest path, which for the gated
outputs starts at the core reset synchronizer. The moves of the shift models
lie inside the same ranges.

======  =====================  ======================  ======================
Corner  Setup and hold arcs    Output arcs, ``_max``   Output arcs, ``_min``
======  =====================  ======================  ======================
SS      +7.11 to +30.97 ps     -1.09 to +23.70 ps      -280.28 to -28.79 ps
FF      +4.01 to +15.82 ps     +0.27 to +14.19 ps      -156.17 to -14.88 ps
TT      +5.14 to +21.25 ps     -0.12 to +17.56 ps      -199.70 to -19.98 ps
======  =====================  ======================  ======================

``make check-views`` on final-21, with the views made as described above,
timed each model against the flat netlist with the corner's SPEF. In both
modes the largest difference in a port's slack was 0.00 ps at the
constraints' load, and 1.05 ps at SS, 1.02 ps at FF and 0.99 ps at TT with
16 fF on the outputs, against the check's limit of 3 ps. The check also
fails a port that the flat netlist leaves untimed. Ports under case
analysis, clock ports and the two resets are left out of the comparison.

Power
-----

Power was computed at TT on the final database with extracted parasitics and
with the activity of the testbench's workload run, which carries two symbols
per clock without a break. The figures per copy are in the tables below, and
the chip's four copies draw four times as much. The activity comes from a
simulation without cell delays, which leaves glitch power out. Power at SS and
FF, leakage at high temperature and power in scan shift have not been
computed.

Estimates from the SRAM model
-----------------------------

fakeram7_256x32 has a single Liberty view, at the typical corner (0.7 V,
25 C). The block's constraints derate the macro's delays by 10% at all corners
(0.90 early, 1.10 late), twice the 5% used for the standard cells, and the
view asks 50 ps of hold on the macro inputs. The following rest on that view
and are estimates:

* the timing of the paths into and out of the macros at SS and FF, all of them
  inside the block,
* the macros' share of the power, which counts both the energy tables of the
  typical view and the 2 mW per macro that the specification asks for, and is
  therefore on the high side,
* the static IR drop, which is computed from that power and is worst next to
  the macros at the east edge.

The port timing does not rest on the macro model, since no port path passes
through a macro.

Figures
-------

The figures come from final-21 and from the sign-off run on it, as the Run
column says. final-21 is the final database of run -18, which was
``make gds THREADS=10`` from a clean checkout of 61d39e5 with an empty build
folder and took 1 h 34 min from synthesis to GDS. On that database the
sign-off command (``signoff run signoff/fsync.toml -j 9 --record``), our own
checks, the long-outage bench case (``make bench-outage``) and
``make views check-views`` then ran side by side, the views again from
commit c71e595, which keeps the M7 keep-outs covered in the LEF abstract.
These are the steps that
``make signoff RECORD=1`` runs one after the other. The sign-off ended
``SIGNOFF PASS`` with 28 groups passed, and all eight of our own checks, the
outage case and ``make check-views`` passed. Three of our checks judge the
flow's intermediate stages rather than the final database:

* ``check-rc`` finds the global-route estimate of the routed database off
  from extraction in capacitance by -0.49% on M5, -1.39% on M6, -4.88% on M7
  (two nets) and at most 2.3% on M2 to M4, against a limit of 5%,
* ``check-port-skew`` finds the 137 ``clk`` port registers within 24.2 ps of
  their mean at SS at the clock tree stage, against a limit of 30 ps,
* ``check-margins`` finds that placement to the start of the clock tree
  stage loses 36.6 ps of setup slack, against a margin of 45 ps, and that
  every later stage stays inside its own margin.

Release 1.0 was final-10 (run -9). Since then the flow builds one clock trunk
for the clock gates and the registers, on which late taps climb within the
trunk's fanout limit. It fits its placement estimates and global-route
parasitics to extraction, ends the scan chains on ungated flops and holds the
port registers near their clock's mean at the clock tree stage and again in
the ECO stage.

Layout:

==============================  ======================================  ============================
Figure                          Value                                   Run
==============================  ======================================  ============================
Die                             252.720 x 168.480 um (42,578 um2)       sign-off on final-21
Cells, final utilization        101,044, 52.2%                          sign-off on final-21
Routed wire                     478.1 mm, of which 46 um on M7          sign-off on final-21
M7 band share                   1,302 of 3,949 tracks (33.0%)           ``make check-layers``,
                                                                        final-21
Scan                            16 chains, 18,552 scan flops,           ``make check-scan-shift``,
                                1,322 shift cycles simulated            final-21
Clock gates on ``scan_en``      184                                     scan stage of run -18, the
                                                                        netlist of final-21
==============================  ======================================  ============================

Timing, func mode unless noted:

==============================  ======================================  ============================
Figure                          Value                                   Run
==============================  ======================================  ============================
Setup, worst                    +16.9 ps at SS (sine table of the       sign-off on final-21
                                derotator, ``u_rot.u_lane0_sine``)
Hold, worst                     +24.8 ps at SS (scan path inside the    sign-off on final-21
                                estimator, ``u_est``), +6.0 ps at FF
                                (scan path inside the header decoder,
                                ``u_hdr.turned_pairs``)
``clk`` insertion delay         351.6 ps SS, 256.0 ps TT, 202.9 ps FF   sign-off on final-21
``ctrl_clk`` insertion delay    105.3 ps SS, 77.1 ps TT, 61.1 ps FF     sign-off on final-21
Port registers from the mean    21.7 ps (``clk``, 137 registers),       sign-off on final-21
at SS                           5.5 ps (``ctrl_clk``, 198 registers)
Clock slew at TT                33.5 ps, none of the 18,556 register    sign-off on final-21
                                clock pins over 60 ps
Macro clock slew at TT          45.5 ps at the worst of the 16 macro    flow's clock slew check,
                                clock pins, against the flow's 50 ps    final-21
                                target
Data slew                       248.0 ps at SS, 213.0 ps at TT,         sign-off on final-21
                                215.3 ps at FF, no pin over 320 ps
==============================  ======================================  ============================

Port slack in func mode, from the timing reports of the sign-off run on
final-21. Setup is at SS, and hold is the worst of the three corners. An
input's figure is the worst slack among the endpoints whose worst path
starts at that input, so an input path that is not the worst into its
endpoint is not seen. In shift mode the setup slack of each port is above
5.3 ns, and hold is as in func.

============================  ==============  ================  =============================
Ports                         Setup at SS     Hold              Note
============================  ==============  ================  =============================
``in_*``                      +317.2 ps       +18.7 ps (FF)
``out_*``                     +131.1 ps       +46.3 ps (FF)     setup set by the output gating
Control in                    +566.8 ps       +14.0 ps (FF)
Control out                   +929.0 ps       +43.3 ps (FF)     setup set by the reset gating
``scan_in``                   +318.6 ps       +17.7 ps (FF)
``scan_out``                  +229.4 ps       +75.2 ps (FF)
``rst_n``                     +940.4 ps                         against the 1 ns bound
``ctrl_rst_n``                +2,485.0 ps                       against the 2.5 ns bound
============================  ==============  ================  =============================

Power and IR drop per copy, at TT with the workload's activity, from the
sign-off run on final-21. The macro power, and with it the total and the
drop, are estimates resting on the typical-only model.

==============================  ======================================
Figure                          Value
==============================  ======================================
Total                           127.2 mW (508.9 mW for four copies)
Macros                          77.2 mW (45.2 mW from the Liberty
                                view, 32.0 mW at 2 mW each)
Registers                       24.4 mW
Combinational cells             13.8 mW
Clock tree                      11.8 mW
Leakage, included above         2.1 mW
Static drop on VDD              1.52% (10.64 mV) at the lane 1 bank 7
                                macro
Static drop on VSS              1.00% (6.99 mV) at a macro clock
                                buffer (``clkbuf_macro_2``) near the
                                west end of the lane 0 bank
==============================  ======================================

VDD has no strap east of 230.0 um, and its worst node lies about 15 um east
of the last strap, at the lane 1 bank 7 macro. This VDD figure is the one to
read against the block's 1.6% share. Both worst nodes are where the sign-off
run on final-10 put them, and each drop is within 0.1 mV of final-10's
(10.67 mV on VDD, 6.98 mV on VSS).
