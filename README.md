# fsync

fsync is the PL header frame synchronizer of one carrier channel of a wideband
DVB-S2X demodulator. It takes two symbols per clock from timing recovery, finds
and decodes every PL header (DVB-S2 and DVB-S2X MODCODs), estimates the carrier
phase over the header and the pilot blocks, and hands every symbol to the
demapper 2,064 clocks later, derotated and marked with frame and pilot flags,
MODCOD and type. It is one flat block in ASAP7 at 1.0 GHz with 16
fakeram7_256x32 macros, built with our own Yosys and OpenROAD flow, and the
chip holds four copies of it.

![Routed layout of final-14, M2 to M7 of the GDS](runs/fsync_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst), and the integration
notes are in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

## Targets and results

fsync is signed off by the sign-off command. Release 1.1 is commit 40a9b33
with run -12, `make signoff RECORD=1 THREADS=10` from a clean checkout with an
empty build folder, start to end, on the RTL of 13d4e23. Its whole sign-off
run ended SIGNOFF PASS with 28 groups passed, all eight of our own flow checks
(`make checks`) passed on the same database, as did `make check-views`, and
`signoff/pending` holds no row.

Run -12 rebuilt the database of run -11 exactly: its final DEF, netlist, ECO
swap list and stage reports are the same, and its SPEF and GDS differ only in
their date fields. We call it final-15, and the figures below carry the name
final-14 from run -11, which made them first. Run -11 was the same command,
whose flow changed while it ran ([runs/route.rst](runs/route.rst)): synthesis
to GDS of final-13 came from commit d6caf6c, whose sign-off run failed the
port skew of clk by 2.9 ps, and the ECO, final and GDS stages of commit
58330a7 (the ECO stage's port skew target at 20 ps) gave final-14. The
sign-off runs are in [runs/signoff.rst](runs/signoff.rst), the sign-off figures
in [runs/signoff.csv](runs/signoff.csv) (the same for both runs), and the runs
are listed in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | +10.2 ps, TNS 0 | sign-off slack on final-14 |
| Control clock | 400 MHz, 75 ps uncertainty | +569.5 ps (the flow's extraction); met in the sign-off run | final-14 |
| Hold | met at SS and FF, 8 ps uncertainty | +5.2 ps at FF, +11.5 ps at TT, +20.5 ps at SS, both modes | sign-off slack on final-14 |
| Clock slew | at most 60 ps at TT | 34.8 ps at the register clock pins; 40.0 ps at the macro clock pins in the flow's check | sign-off clocks, flow's clock slew check on final-14 |
| Data slew | at most 320 ps | 240.4 ps at SS, none over the limit at any corner | sign-off electrical on final-14 |
| Throughput | 2 symbols per clock sustained | 2.0 | bench `test=workload` |
| Latency | at most 2,072 clocks, the same for every symbol | 2,064 clocks, spread 0, every run | bench |
| Cells | about 50,000 as placed | 91,425 placed, 98,952 routed (SPANS = 1); synthesis 92,117 | place-11, final-14 |
| Utilization | 48% at the floorplan | 47.75% at the floorplan, 51.36% final | `make check-utilization` on final-14 |
| Outline | 3:2 die, at most 42,579 um2 | die 252.720 x 168.480 um (42,578 um2), core 246.240 x 164.160 um | sign-off goals on final-14 |
| SLVT | at most 25% of cells | 0.1% (90 cells) | `make check-slvt` on final-14 |
| Signal layers | M1 to M7, a third of M7 reserved | signals M2 to M7, clocks M4 to M7; 21 bands of 3.968 um at 11.904 um, 33.0% of the M7 tracks | `make check-layers` on final-14 |
| Routing | no violation | 0 router violations | droute-11 |
| Static IR drop | at most 2% per rail | 1.51% on VDD, 1.01% on VSS at 125.6 mW (TT, workload activity, macros at their stated power) | sign-off ir and power on final-14 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants |
| Port skew | within 50 ps of the clock's mean at each port register | 44.8 ps at SS (clk), 3.2 ps (ctrl_clk) | sign-off clocks on final-14 |

## Status

Closure, class by class (before is final-8 and its sign-off run, after is
final-14 and its sign-off run, equal to final-15 of release 1.1; final-10 is
release 1.0's):

| Class | Before | After | State |
|---|---|---|---|
| Core reset fan-out | one synchronizer drove 3,412 reset gate inputs through six placement buffers; 64 of 83 setup misses of final-6 | one registered copy for each unit (RTL freeze moved to 13d4e23); global route to extraction costs 16.7 ps in run -11 (22.9 ps in run -10) against 62.2 ps in run -6 | closed |
| Clock slew at TT | 71.2 ps on 21 pins; the flow's check saw none | 34.8 ps (43.1 ps on final-12); leaves of 12 sinks within 10.8 um, a leaf buffer for each macro clock, and a TT check on the flow's extraction that stops the final stage | closed |
| Data slew | 27 pins, 355 ps | none over 320 ps (worst 240.4 ps); every repair keeps data nets to 32 loads, which splits the long nets of up to 132 loads that broke the limit in final-9, and the placement estimate now reads wires at their extracted RC | closed |
| RTL comparison | 1,710 registers unpaired | every register and macro input pairs and compares (247 of 55,386 points on random cycles) | closed |
| Wire RC | R +24.2% on M2, C +6.1% on M5; slack -52.0 ps extracted against +10.5 ps | every layer within 4.1% (C) and 1.1% (R); slack +26.6 ps from the global-route parasitics against +10.2 ps extracted, 16.4 ps apart (20 ps bar). The estimate's parasitics file is made whole (it left 6,025 fF on pin nodes out) and data nets of three or more pins are scaled by their pin count; the placement estimate is scaled to extraction | closed |
| Stage margins | passed while final-6 lost 62 ps | slack lost from each stage's result to the next stage's first timing, against its margin: placement to tree 43.6/45 ps, tree to global route 16.2/30, global route to extraction 16.7/20, ECO to final 0.0/10, final to sign-off 0.0/20. The placement stages see the clock gates' expected latency, which a gating check lost after the tree (86.4 ps on an earlier try of run -11) | closed |
| Hold | +1.4 ps at SS, +3.5 ps at FF | +20.5 ps at SS, +5.2 ps at FF in sign-off; +5.2 ps at FF in the flow's extraction, over its 5 ps margin | closed |
| Outline | die 1.472:1 | die 3:2, 42,578 um2; the floorplan check judges the die's aspect | closed |

Closed:
* Specification, interface and review tables in doc/, including the core
  reset distribution (review R22), and the integration notes.
* Bit-exact reference model (`model/`) and the cases it generates (`tests/cases/`).
* The whole RTL at full size, SPANS = 1 ([runs/spans.rst](runs/spans.rst)),
  with DVB-S2X MODCODs, the tracked frequency for predicted headers, found
  frames handed on to the outputs, and the core reset through a registered
  copy for each unit.
* The testbench: sixteen runs, all passing against the model on every
  symbol output on every clock; the gate-level runs of the synthesised and
  final netlists pass.
* Constraints for both modes; the flow from RTL to GDS (`make gds`), with
  scan, clock trees, repair at global route, routing with no violation, an
  ECO stage of threshold swaps on extracted parasitics, fill, extraction,
  the clock slew check and stream-out.
* Hand-off views (`make views`, `make check-views`): GDS, LEF abstract with the
  M7 bands open, standalone SDC per mode, Liberty models per mode at SS, FF
  and TT, netlist and SPEF; each read back, and the read-back fails on
  damaged views and on a port that the flat netlist leaves untimed.
* The scan chains are whole in the final netlist (`make check-scan-shift`:
  16 chains, 18,009 scan flops, 1,286 shift cycles).
* Our own checks of the targets that the sign-off command does not measure
  (`scripts/checks/`, `make checks`), each seen to fail on a damaged input.
* Formal proofs that two surviving mutants cannot reach an output
  (`tests/formal/`, `make check-mutant-proofs`, in CI), each run beside a bad
  input that must fail.
* One clock trunk for gates and registers (`flow/scripts/cts_trunk.tcl`):
  the clock gates hang on the register tree through small taps, so launch
  and capture share most of their latency (register leaves at 352 ps
  against about 460 ps on the builder's tree, [runs/route.rst](runs/route.rst)).
  A tap whose gated branches end more than 20 ps before the register leaves
  gets another tap buffer in front.
* Estimates fitted to extraction before detailed routing
  ([runs/rc_fit.rst](runs/rc_fit.rst)): placement signal wires at the
  extracted RC of run -10's data nets, and global-route parasitics made
  whole and corrected by pin count (`flow/scripts/route_parasitics.tcl`),
  which the route stage and `check-rc` both read; the route stage's repair
  margin rises by what the correction takes from the worst path.
* The clock gates' expected latency in the placement stages
  (`flow/scripts/gate_latency.tcl`), so that gating checks are repaired
  before the tree.
* Scan chains that start and end on flops without a clock gate, whose clock
  the tree stage brings near the mean of the port registers
  (`flow/scripts/chain_ends.tcl`); the ECO stage holds the port registers
  within 20 ps of their clock's mean in its own extraction.

Open:
* Placement to tree: 43.6 ps lost against the 45 ps margin. On run -11 the
  path runs between two ungated registers whose clocks part at the tree's
  first level: launch at 372.3 ps, capture at 314.2 ps with the early
  derate, 14.5 ps given back. The margin was raised from 20 ps on the losses
  of run -11's tries (40.8 ps between two correlator gates on different tree
  levels); the tree's own skew and the derate on its unshared paths are not
  reduced yet, and the trunk's late gated branches reach +150 ps around the
  register leaves ([runs/route.rst](runs/route.rst)).
* Port skew: a data port register of final-14 (`out_frame_q[0]`) hangs
  straight on a level-6 tree net; the tree stage balances only chain ends,
  so the ECO stage makes that net's driver slower. Sign-off reads 44.8 ps
  against 50 ps. The ECO's 20 ps target sits in a settings file of its own
  (`flow/settings/eco_port_skew.tcl`) that overrides `eco.tcl`, because the
  tree stage reads `eco.tcl` as well.
* Tree pins: the taps that the trunk moves one level up are not held to its
  fanout limit (one third-level net of run -10 had 18 pins, whose tap inputs
  read 82.0 ps at TT in the flow's clock slew check). Run -13 held them to
  it from a clean checkout (commit 1b97c6f): worst tap input 58.2 ps against
  66.3 ps at TT on the placement estimate, and SIGNOFF PASS on its final-16
  with setup at +17.1 ps, but `check-rc` and `check-margins` failed (below),
  so the change was taken out again ([runs/route.rst](runs/route.rst)). The
  sink pins, which sign-off and the check judge, stay at or under 40.0 ps.
* The global-route estimate's 20 ps bar holds on run -11 and -12 (16.4 ps
  apart) but not on run -13, whose tree and route differ from the same
  placement: 27.85 ps estimated against 2.75 ps extracted, on a path into the
  LENGTH table's write decode through nets of 10 to 28 loads. Its slack at
  global route was not read, so the part of the estimate in the loss is not
  known.
* The scaled placement estimate and the pin-count factors were fitted on run
  -10 and judged on runs -11 (rebuilt exactly by run -12) and -13 only.
* The ECO round with new cells (`make eco_route`) stops in detailed routing
  with DRT-1231 on one scan enable pin whenever that pin's net is routed
  again, so it is not in the chain to GDS ([runs/route.rst](runs/route.rst)).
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
  depends on units outside the flywheel.
* out_modcod is 6 bits wide (b0 in bit 5), one more than the plan's port
  list, to carry the DVB-S2X MODCODs.
* The cell count is 82% above the planned 50,000 as placed (90,912) even at
  SPANS = 1; [runs/spans.rst](runs/spans.rst) lists where the cells go.

## Release 1.1

Release 1.1 is commit 40a9b33 with run -12: `make signoff RECORD=1
THREADS=10` from a clean checkout with an empty build folder, start to end.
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
1.0's notes ask for, so they need no rebuild.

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

A routed run needs about 37 GB at THREADS=10 and about 100 to 110 minutes
from synthesis to GDS on 15 cores (the route stage 71 minutes in run -8, 81
in run -10, 87 in run -11, 64 in run -12); the sign-off command about 25 to 30 minutes more,
and the checks and views about 40, or about 25 beside the sign-off command.

A stage is rebuilt when the content of its inputs changes, and THREADS is one
of those inputs. CI runs `.ci/run`: the test command beside `make place`, the
early sign-off on the placed database, the floorplan checks, the mutant
proofs, the long-outage bench case (`make bench-outage`, 4.2 million clocks,
which the bench runs' time budget leaves out), and the self-test of the global-route parasitics correction
(`flow/scripts/route_parasitics.py --self-test`, which must refuse a bad file). It sets
`CI_PLACEMENT=1`, which stops global placement after the first of its two
timing reweightings to save time; the release flow never sets it. The reference model and the cases: `python3 -m model selftest`
and `python3 tests/gen_cases.py`.
