# fsync

fsync is the PL header frame synchronizer of one carrier channel of a wideband
DVB-S2X demodulator. It takes two symbols per clock from timing recovery, finds
and decodes every PL header (DVB-S2 and DVB-S2X MODCODs), estimates the carrier
phase over the header and the pilot blocks, and hands every symbol to the
demapper 2,064 clocks later, derotated and marked with frame and pilot flags,
MODCOD and type. It is one flat block in ASAP7 at 1.0 GHz with 16
fakeram7_256x32 macros, built with our own Yosys and OpenROAD flow, and the
chip holds four copies of it.

![Routed layout of final-21, M2 to M7 of the GDS](runs/fsync_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst), and the integration
notes are in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

## Targets and results

The block signs off on the current RTL. Run -18 laid it out from a clean
checkout of commit 61d39e5 with an empty build folder (`make gds
THREADS=10`, 1 h 34 min), and on its database final-21 the sign-off command
ended SIGNOFF PASS with 28 groups passed (lock included), all eight of our
own flow checks passed, with `check-rc` judging every layer that carries
wire (M7 on two nets), and the long-outage case and `make check-views`
passed. Those are the pieces that `make signoff RECORD=1` runs in turn; they
ran side by side on final-21 ([runs/signoff.rst](runs/signoff.rst)). The
commits after 61d39e5 change documents, records, `signoff/pending` (its
row `rc` taken out, since the check passes on final-21), and the LEF
abstract's writer and `check-views`, which now keep the M7 keep-outs covered
(2e7887c, c71e595); the views of final-21 were rebuilt with them and passed
`make check-views`.

The RTL is that of commit 3740fc2, which mends five functional defects of
release 1.1 (design review R23 to R27,
[runs/functional.rst](runs/functional.rst)): the register crossing's status,
lock without headers, late found headers, a carrier that appears out of
weaker noise, and long outages. Against run -16 (final-19, release 1.2),
the route stage keeps signal wires off the two M7 tracks beside each supply
strap, and the global-route estimate takes M7 capacitance from a map of
probe wires ([runs/rc_fit.rst](runs/rc_fit.rst)). On final-19 M7 read
+15.67% against the 5% bar once `check-rc` judged it. Run -18 reproduced
the route of run -17, which had the keep-outs without the map and read M7
at -10.46%; the map was checked on run -17's routed database (-4.88%)
before run -18 was made, so final-21's M7 figure is judged on a layout the
map was tried on. The figures below are from final-21; its sign-off
figures are in [runs/signoff.csv](runs/signoff.csv) and its worst paths in
[runs/signoff_worst_paths.txt](runs/signoff_worst_paths.txt), and the runs
are listed in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | +16.9 ps, TNS 0 | sign-off slack on final-21 |
| Control clock | 400 MHz, 75 ps uncertainty | +569.4 ps (the flow's extraction); met in the sign-off run | final-21 |
| Hold | met at SS and FF, 8 ps uncertainty | +6.0 ps at FF, +12.3 ps at TT, +24.8 ps at SS, both modes | sign-off slack on final-21 |
| Clock slew | at most 60 ps at TT | 33.5 ps at the clock sink pins | sign-off clocks on final-21 |
| Data slew | at most 320 ps | 248 ps at SS, none over the limit at any corner | sign-off electrical on final-21 |
| Throughput | 2 symbols per clock sustained | 2.0 | bench `test=workload` |
| Latency | at most 2,072 clocks, the same for every symbol | 2,064 clocks, spread 0, every run | bench |
| Cells | about 50,000 as placed | 93,780 placed, 101,044 routed (SPANS = 1); synthesis 94,235 | place-18, final-21 |
| Utilization | 48% at the floorplan | 48.51% at the floorplan, 52.16% final | `make check-utilization` on final-21 |
| Outline | 3:2 die, at most 42,579 um2 | die 252.720 x 168.480 um (42,578 um2), core 246.240 x 164.160 um | sign-off goals on final-21 |
| SLVT | at most 25% of cells | 0.2% (232 cells) | `make check-slvt` on final-21 |
| Signal layers | M1 to M7, a third of M7 reserved | signals M2 to M7, clocks M4 to M7; 21 bands of 3.968 um at 11.904 um, 33.0% of the M7 tracks, and 82 keep-outs of 0.16 um beside the M7 supply straps | `make check-layers` on final-21 |
| Routing | no violation | 0 router violations | droute-18 |
| Static IR drop | at most 2% per rail | 1.52% on VDD, 1.00% on VSS at 127.2 mW (TT, workload activity, macros at their stated power) | sign-off ir and power on final-21 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants |
| Port skew | within 50 ps of the clock's mean at each port register | 21.7 ps at SS | sign-off clocks on final-21 |
| Wire RC | per-layer net capacitance within 5% and resistance within 10% of extracted, worst slack within 20 ps | every layer that carries wire judged: capacitance M2 +2.04%, M3 +1.67%, M4 +2.30%, M5 -0.49%, M6 -1.39%, M7 -4.88% (2 nets); resistance within 3.85%; slack +24.32 ps estimated against +16.89 ps extracted | `make check-rc` on run -18's routed database |
| Stage margins | slack lost from each stage to the next within its margin | placement to tree 36.6/45 ps, tree to global route 10.4/30, global route to extraction 7.3/20, ECO to final 0.0/10, final to sign-off 0.0/20 | `make check-margins` on run -18 |

## Status

Closure, class by class (before is final-8 and its sign-off run; after is
final-14 of release 1.1 and its sign-off run, and for the wire RC, the stage
margins and the port skew run -18 and final-21 of the current RTL; final-10
is release 1.0's). The current RTL's final-21 figures are in the table above.

| Class | Before | After | State |
|---|---|---|---|
| Core reset fan-out | one synchronizer drove 3,412 reset gate inputs through six placement buffers; 64 of 83 setup misses of final-6 | one registered copy for each unit (RTL freeze moved to 13d4e23); global route to extraction costs 16.7 ps in run -11 (22.9 ps in run -10) against 62.2 ps in run -6 | closed |
| Clock slew at TT | 71.2 ps on 21 pins; the flow's check saw none | 34.8 ps (43.1 ps on final-12); leaves of 12 sinks within 10.8 um, a leaf buffer for each macro clock, and a TT check on the flow's extraction that stops the final stage | closed |
| Data slew | 27 pins, 355 ps | none over 320 ps (worst 240.4 ps); every repair keeps data nets to 32 loads, which splits the long nets of up to 132 loads that broke the limit in final-9, and the placement estimate now reads wires at their extracted RC | closed |
| RTL comparison | 1,710 registers unpaired | every register and macro input pairs and compares (247 of 55,386 points on random cycles) | closed |
| Wire RC | R +24.2% on M2, C +6.1% on M5; slack -52.0 ps extracted against +10.5 ps | every layer that carries wire judged on run -18, whatever its net count: capacitance within 2.30% on M2 to M6 and -4.88% on M7 (2 nets), resistance within 3.85%; slack +24.3 ps from the global-route parasitics against +16.9 ps extracted, 7.4 ps apart (20 ps bar). The estimate's parasitics file is made whole (it left 6,288 fF on pin nodes out), data nets of three or more pins are scaled by their pin count, M5 and M6 capacitance are fitted to the current RTL's layouts (runs -14 and -15), M7 capacitance comes from a map of probe wires with signal wires kept off the tracks beside the M7 straps, and the placement estimate is scaled to extraction ([runs/rc_fit.rst](runs/rc_fit.rst)). On final-19 M7 read +15.67% once judged | closed |
| Stage margins | passed while final-6 lost 62 ps | slack lost from each stage's result to the next stage's first timing, against its margin, in run -18: placement to tree 36.6/45 ps, tree to global route 10.4/30, global route to extraction 7.3/20, ECO to final 0.0/10, final to sign-off 0.0/20. The placement stages see the clock gates' expected latency, and the trunk's large gated branches end within 20 ps of the register leaves (runs/functional.rst) | closed |
| Port skew | 52.9 ps on one port register of final-13 in sign-off | 21.7 ps in sign-off on final-21; the tree stage brings its port registers within 24.2 ps of their mean on its estimate, and the ECO stage within 20 ps on its extraction | closed |
| Hold | +1.4 ps at SS, +3.5 ps at FF | +20.5 ps at SS, +5.2 ps at FF in sign-off; +5.2 ps at FF in the flow's extraction, over its 5 ps margin | closed |
| Outline | die 1.472:1 | die 3:2, 42,578 um2; the floorplan check judges the die's aspect | closed |

Closed:
* Specification, interface and review tables in doc/, including the core
  reset distribution (review R22), and the integration notes.
* The five functional defects of release 1.1 (review R23 to R27,
  [runs/functional.rst](runs/functional.rst)): the register crossing's reply
  now follows the core's own serve or refuse answer; locked without a
  prediction, a miss counts every 2^16 symbols; a found header whose
  candidate comes more than 640 clocks after its last symbol is not handed
  on; the threshold test compares with 17 times the largest third of the
  power of the hypothesis's own symbols; and a flag lets candidates through
  after an outage of more than 2^23 symbols. Each has a bench case that fails
  on release 1.1's RTL and passes on the current one.
* Bit-exact reference model (`model/`) and the cases it generates (`tests/cases/`).
* The whole RTL at full size, SPANS = 1 ([runs/spans.rst](runs/spans.rst)),
  with DVB-S2X MODCODs, the tracked frequency for predicted headers, found
  frames handed on to the outputs, and the core reset through a registered
  copy for each unit.
* The testbench: twelve runs, all passing against the model on every
  symbol output on every clock, and the long-outage case on its own (`make
  bench-outage`); the gate-level runs of the synthesised and final netlists
  pass.
* Constraints for both modes; the flow from RTL to GDS (`make gds`), with
  scan, clock trees, repair at global route, routing with no violation, an
  ECO stage of threshold swaps on extracted parasitics, fill, extraction,
  the clock slew check and stream-out.
* Hand-off views (`make views`, `make check-views`): GDS, LEF abstract with the
  M7 bands open, standalone SDC per mode, Liberty models per mode at SS, FF
  and TT, netlist and SPEF; each read back, and the read-back fails on
  damaged views and on a port that the flat netlist leaves untimed.
* The scan chains are whole in the final netlist (`make check-scan-shift`
  on final-21: 16 chains, 18,552 scan flops, 1,322 shift cycles).
* Our own checks of the targets that the sign-off command does not measure
  (`scripts/checks/`, `make checks`), each seen to fail on a damaged input.
* Formal proofs that two surviving mutants cannot reach an output
  (`tests/formal/`, `make check-mutant-proofs`, in CI), each run beside a bad
  input that must fail.
* One clock trunk for gates and registers (`flow/scripts/cts_trunk.tcl`):
  the clock gates hang on the register tree through small taps, so launch
  and capture share most of their latency (register leaves at 352 ps
  against about 460 ps on the builder's tree, [runs/route.rst](runs/route.rst)).
  A tap whose gated branches end more than 10 ps after the register leaves
  moves up the trunk within its fanout limit (several levels for taps of 100
  registers or more, one level for the rest), and one that ends more than
  20 ps before them gets another tap buffer in front.
* Estimates fitted to extraction before detailed routing
  ([runs/rc_fit.rst](runs/rc_fit.rst)): placement signal wires at the
  extracted RC of run -10's data nets, and global-route parasitics made
  whole and corrected by pin count (`flow/scripts/route_parasitics.tcl`),
  which the route stage and `check-rc` both read; the route stage's repair
  margin rises by what the correction takes from the worst path.
* M7 signal wires keep 0.16 um from the M7 supply straps (82 keep-outs laid
  by the route stage), and the global-route estimate takes M7 capacitance
  per um from a map of 15,259 probe wires extracted in two routed layouts
  (`flow/settings/m7_cap_map.tcl`, generated by
  `scripts/records/m7_probes.py`), since it runs from 0.089 to 0.125 fF/um
  across the block and M7 carries only a few nets
  ([runs/rc_fit.rst](runs/rc_fit.rst)).
* The clock gates' expected latency in the placement stages
  (`flow/scripts/gate_latency.tcl`), so that gating checks are repaired
  before the tree.
* Scan chains that start and end on flops without a clock gate, whose clock
  the tree stage brings near the mean of the port registers
  (`flow/scripts/chain_ends.tcl`). The tree stage and the ECO stage make the
  leaf driver of a port register further than 20 ps from its clock's mean
  slower or faster (`flow/scripts/port_registers.tcl`), on the placement
  estimate and on the ECO's extraction.

Open:
* Late found headers: a found header's candidate may come up to 640 clocks
  after its last symbol, and the estimate was pushed at most 381 clocks
  after the candidate's pair in the worst case measured, 1,021 clocks after
  the header's last write against the derotator's 1,026. The bound rests on
  that measurement and is not proved; the derotator's assertion checks it in
  every simulation. A partial header held across a gap after silence was
  run in a directed simulation only and has no bench case.
* The power-step case separates its carriers by core resets, since the
  flywheel's prediction after a carrier's last frame flags one start in the
  noise that follows, as a coasting flywheel does.
* The long-outage case (4.2 million clocks) runs outside the twelve bench
  runs, so coverage and mutants do not see it.
* With the power of the hypothesis's own symbols, headers at low Es/N0 give
  about 10% less `1024 M / E` on average than with the running average
  (52 to 57 against 59 to 64 at 0 to 1 dB in the reference model).
* Port skew: the ECO stage's target of 20 ps sits in a settings file of its
  own (`flow/settings/eco_port_skew.tcl`) that overrides `eco.tcl`, because
  the tree stage reads `eco.tcl` as well, for the port register list.
* Tree pins: the trunk's taps now obey its fanout limit when they move, but
  the large taps hang on the top nets with long wires, and their inputs read
  up to 66.8 ps at TT in the flow's clock slew check on final-21
  (`trunk_tap_clk_23/A` on a level-2 net; 63.8 ps on final-19, whose tree is
  the same, with other routes), over the specification's 60 ps for clock
  pins. Sign-off and the flow's check judge the sink pins, which stay at or
  under 45.5 ps in the flow's check (a macro clock pin) and 33.5 ps in
  sign-off on final-21; the tree's own pins are not held to a limit.
* The global-route estimate's 20 ps bar holds on runs -11 and -12 (16.4 ps
  apart), -14 (18.3), -15 (15.2), -16 (9.4), -17 and -18 (7.4) but not on run -13, whose tree and route differ from the same
  placement: 27.85 ps estimated against 2.75 ps extracted, on a path into the
  LENGTH table's write decode through nets of 10 to 28 loads. Its slack at
  global route was not read, so the part of the estimate in the loss is not
  known.
* The scaled placement estimate and the pin-count factors were fitted on run
  -10 and judged on runs -11 (rebuilt exactly by run -12) to -18; M5 and M6
  capacitance broke the 5% bar on runs -14 and -15 and were fitted on them,
  and runs -16 to -18 judge those factors.
* M7 carries two to five signal nets on a layout, so its capacitance figure
  rests on them: two nets and 44 um of wire on final-21, at -4.88% against
  the 5% bar. The estimate holds M7 wire by place but not the via stacks at
  the ends of a short M7 run, which it gives no capacitance (about 0.15 fF
  each in run -17's extraction), so a layout whose M7 carries mostly short
  runs reads low. The map was tried on run -17's routed database before run
  -18, and run -18 routed the same way, so no other layout has judged it;
  on run -16's routed database (no keep-outs) it reads -1.88%.
* The ECO round with new cells (`make eco_route`) stops in detailed routing
  with DRT-1231 on one scan enable pin whenever that pin's net is routed
  again, so it is not in the chain to GDS and no layout needs it. It was last
  run on final-9's routed database with the flow of commit beaed4d
  ([runs/route.rst](runs/route.rst)).
* Acquisition decodes found headers with the differential frequency estimate.
  Trial frequencies around it are not built, so acquisition needs a high
  Es/N0; predicted headers use the tracked frequency.
* Header decoding needs a high Es/N0 (about 1% wrong headers at 20 dB in the
  reference model), and tracking holds to 0.01 of the symbol rate; both are
  stated as limits in the specification.
* Three mutants survive. Two of them, the flywheel's MODCOD load and the
  reset value of the decoder's done flag, are proved unobservable by formal
  proofs (`make check-mutant-proofs`, [runs/mutants.rst](runs/mutants.rst)).
  The third, the enable of the flywheel's found flag, is argued unobservable
  without a proof, since its argument rests on the spacing of decodes, which
  depends on units outside the flywheel. On the current RTL they sit at
  `fsync_fly.sv:502`, `fsync_hdr.sv:1001` and `fsync_fly.sv:643`.
* out_modcod is 6 bits wide (b0 in bit 5), one more than the plan's port
  list, to carry the DVB-S2X MODCODs.
* The cell count is 88% above the planned 50,000 as placed (93,780 on
  place-16) even at SPANS = 1; [runs/spans.rst](runs/spans.rst) lists where
  the cells go, and the power sums of the threshold test added about 530
  flops.

## Release 1.3

Release 1.3 is the RTL of 3740fc2 laid out by run -18: `make gds
THREADS=10` from a clean checkout of 61d39e5 with an empty build folder (1 h
34 min), then on its database final-21, side by side, `signoff run
signoff/fsync.toml -j 9 --record` (SIGNOFF PASS, 28 groups passed, lock
included), our own eight checks (all passed, `check-rc` judging M7 as well),
`make bench-outage` and `make views check-views` (both passed). Against
release 1.2 (final-19), the route stage keeps signal wires off the M7 tracks
beside the supply straps and the global-route estimate reads M7 capacitance
from a map of probe wires, which brings M7 from +15.67% to -4.88%; setup is
+16.9 ps (+15.2), hold at FF +6.0 ps (+5.3), clock slew at TT 33.5 ps
(34.2), port skew 21.7 ps (22.0), data slew 248 ps (242.4), IR drop 1.52% at
127.2 mW, with 101,044 cells (101,009). The views are those of final-21
(`make views` at c71e595).

## Release 1.2

Release 1.2 is the RTL of 3740fc2 laid out by run -16: `make gds
THREADS=10` from a clean checkout of b3c58e7 with an empty build folder (1 h
30 min), then on its database final-19, side by side, `signoff run
signoff/fsync.toml -j 9 --record` (SIGNOFF PASS, 28 groups passed, lock
included, 22 min), our own eight checks (all passed), `make bench-outage`
and `make views check-views` (both passed). It mends the five functional
defects of release 1.1. Against release 1.1 (final-14): setup +15.2 ps
(+10.2), hold at FF +5.3 ps (+5.2), clock slew at TT 34.2 ps (34.8), port
skew 22.0 ps (44.8), data slew 242.4 ps (240.4), IR drop 1.52% at 127.2 mW,
101,009 cells (98,952). The views are those of final-19 (`make views`). Release 1.3 replaces it.

## Release 1.1

Release 1.1 is commit 40a9b33 with run -12: `make signoff RECORD=1
THREADS=10` from a clean checkout with an empty build folder, start to end.
Its RTL (13d4e23) has the five functional defects of review R23 to R27,
which the current RTL mends.
Synthesis to GDS took 91 minutes (the route stage 64.4), the sign-off command
about 22 more, the whole command 2 h 13 min, and it exited with status 0: SIGNOFF PASS with 28
groups passed (lock included), all eight of our own checks, and the hand-off
views with their read-back. Against release 1.0, the flow builds one clock
trunk for gates and registers, fits its estimates to extraction, sees the
clock gates' latency before the tree, ends scan chains on ungated flops near
the port registers' clock, and holds the port registers to their clock's mean
in the ECO stage. Setup is +10.2 ps (+10.0), hold at FF +5.2 ps (+5.6), clock
slew at TT 34.8 ps (31.1), data slew 240.4 ps (292.4), with 98,952 cells
(99,737). The views of release 1.1 are built by the views flow that release
1.0's notes ask for, so they need no rebuild. Release 1.2 replaces it.

## Release 1.0

Release 1.0 is commit 76f208f with run -9: `make signoff RECORD=1
THREADS=10` from a clean checkout with an empty build folder, start to end.
It took 123 minutes from synthesis to GDS (run -8 took 98; the route stage
took 87.5 minutes against 71.4 while other jobs shared the machine), and 27
minutes for the sign-off command; the whole command took 2 h 54 min. Its
sign-off ended SIGNOFF PASS with 28 groups passed, lock included. `make
signoff` then exited with status 2, because our own checks `rc` and
`margins` fail; the other six checks passed, and so did `make check-views`,
whose release version did not yet look for untimed ports (below).

Run -8, the same command on beaed4d, ended SIGNOFF FAIL with 26 groups
passed. Its electrical group failed only on six pending rows of the data
slew miss of final-9, under which nothing failed any more, and its lock
group was not applicable because no locked limits were found beside its
checkout. 76f208f removes the rows. Run -9 rebuilt the same database (DEF
and netlist identical byte for byte; the GDS files differ in their bytes,
which was not looked into further) and compared the lock.

Against the README of run -7 (final-9) the release differs as the flow
changes of beaed4d lead one to expect: no data pin over the slew limit (49
before), setup +10.0 ps against +10.5 ps, hold at FF +5.6 ps against +6.5 ps,
2,105 more cells placed, and a shorter route stage.

The release's shift-mode timing models have no arcs for 22 scan ports, the
chains that start or end behind a clock gate. Commit 99cef9d, after the
release, fixes the views flow (the scan enable is held at the scan flops for the
model) and the read-back, which the release's views fail and the new views
of final-10 pass ([doc/integration.rst](doc/integration.rst)). Rebuild the
views with `make views` on a later commit.

Release 1.1 (above) replaces it.

## Tools

The project needs these installed tools: the `signoff` command (sign-off;
only its SIGNOFF PASS counts as signed off), Yosys with read_slang, SymbiYosys with
Yices 2, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Nothing from
the kit is copied into the repository; the technology set-up is built from the
installed kit at build time.

## Use

The test command, which CI runs:

    signoff run signoff/fsync.toml --only lock,design,bench,coverage,mutants

The flow, one stage per script with a checkpoint after each (`build/` may be a
link to a cache folder):

    make place THREADS=4      # synthesis, scan, floorplan, power grid, placement
    make check-floorplan      # floorplan and scan targets on the placed design
    make signoff              # everything to GDS, the sign-off run, our own checks and the hand-off views
    make signoff RECORD=1     # the same, recording the figures in runs/signoff.csv
    make views check-views    # hand-off views of the final database and their read-back
    make check-clock-slew     # clock sink slew at TT on the flow's extraction (the final stage runs it)
    make check-mutant-proofs  # formal proofs for two surviving mutants, about 15 minutes on one thread
    make bench-outage         # the bench's long-outage case on its own, about a minute
    make routed-picture routing-map drop-map   # pictures and maps of the final run
    python3 scripts/records/m7_probes.py build/fsync/7_route.odb FOLDER       # M7 probe wires of a routed run
    python3 scripts/records/m7_probes.py --map flow/settings/m7_cap_map.tcl FOLDER...  # the M7 map from them

A routed run needs about 40 GB at THREADS=10 (39.7 GB peak in run -15; the
detailed router's own peak 38.5 GB in run -16) and took 1 h 34 min from
synthesis to GDS on 15 cores in run -18 (1 h 42 min in run -15); the
sign-off command about 22 minutes more, and the checks and views about 25
beside it.

A stage is rebuilt when the content of its inputs changes, and THREADS is one
of those inputs. CI runs `.ci/run`: the test command beside `make place`, the
early sign-off on the placed database, the floorplan checks, the mutant
proofs, the long-outage bench case (`make bench-outage`, 4.2 million clocks,
which the bench runs' time budget leaves out), and the self-tests of the global-route parasitics correction
(`flow/scripts/route_parasitics.py --self-test`, which must refuse a bad file) and of the wire RC check
(`scripts/checks/check_rc.py --self-test`, which must fail on made-up parasitics off the bars). It sets
`CI_PLACEMENT=1`, which stops global placement after the first of its two
timing reweightings to save time; the release flow never sets it. The reference model and the cases: `python3 -m model selftest`
and `python3 tests/gen_cases.py`.
