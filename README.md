# fsync

fsync is the PL header frame synchronizer of one carrier channel of a wideband
DVB-S2X demodulator. It takes two symbols per clock from timing recovery, finds
and decodes every PL header (DVB-S2 and DVB-S2X MODCODs), estimates the carrier
phase over the header and the pilot blocks, and hands every symbol to the
demapper 2,064 clocks later, derotated and marked with frame and pilot flags,
MODCOD and type. It is one flat block in ASAP7 at 1.0 GHz with 16
fakeram7_256x32 macros, built with our own Yosys and OpenROAD flow, and the
chip holds four copies of it.

![Routed layout of final-18, M2 to M7 of the GDS](runs/fsync_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst), and the integration
notes are in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

## Targets and results

The sign-off command passes on the current RTL's layout. Its whole run on
final-18 ended SIGNOFF PASS with 28 groups passed (lock included), and the
long-outage case and `make check-views` passed on the same database. The
block is not signed off, because three of our own eight flow checks fail
there: `check-port-skew` (32.1 ps at the tree stage against its 30 ps),
`check-rc` (M5 and M6 capacitance 5.9% and 6.8% over extraction against 5%)
and `check-margins` (placement to tree 56.5 ps against 45 ps). Each is a row
in `signoff/pending` and an open item below. Release 1.1 (below) is the last
signed-off release, and its RTL has the five defects.

The RTL is that of commit 3740fc2, which mends five functional defects of
release 1.1 (design review R23 to R27,
[runs/functional.rst](runs/functional.rst)): the register crossing's status,
lock without headers, late found headers, a carrier that appears out of
weaker noise, and long outages. The figures below come from final-18, the
database of run -15: `make gds THREADS=10` from a clean checkout of commit
3740fc2 with an empty build folder (1 h 42 min), then on its database, side
by side, the sign-off command with `--record`, our own checks, `make
bench-outage` and `make views check-views`, the pieces that `make signoff
RECORD=1` runs in turn. The commits after 3740fc2 change only documents and
records. The sign-off run is in [runs/signoff.rst](runs/signoff.rst), its
figures in [runs/signoff.csv](runs/signoff.csv), and the runs are listed in
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | +12.3 ps, TNS 0 | sign-off slack on final-18 |
| Control clock | 400 MHz, 75 ps uncertainty | +574.7 ps (the flow's extraction); met in the sign-off run | final-18 |
| Hold | met at SS and FF, 8 ps uncertainty | +5.5 ps at FF, +12.6 ps at TT, +23.0 ps at SS, both modes | sign-off slack on final-18 |
| Clock slew | at most 60 ps at TT | 33.3 ps at the clock sink pins | sign-off clocks on final-18 |
| Data slew | at most 320 ps | 253.0 ps at SS, none over the limit at any corner | sign-off electrical on final-18 |
| Throughput | 2 symbols per clock sustained | 2.0 | bench `test=workload` |
| Latency | at most 2,072 clocks, the same for every symbol | 2,064 clocks, spread 0, every run | bench |
| Cells | about 50,000 as placed | 93,780 placed, 101,510 routed (SPANS = 1); synthesis 94,235 | place-15, final-18 |
| Utilization | 48% at the floorplan | 48.51% at the floorplan, 52.24% final | `make check-utilization` on final-18 |
| Outline | 3:2 die, at most 42,579 um2 | die 252.720 x 168.480 um (42,578 um2), core 246.240 x 164.160 um | sign-off goals on final-18 |
| SLVT | at most 25% of cells | 0.3% (307 cells) | `make check-slvt` on final-18 |
| Signal layers | M1 to M7, a third of M7 reserved | signals M2 to M7, clocks M4 to M7; 21 bands of 3.968 um at 11.904 um, 33.0% of the M7 tracks | `make check-layers` on final-18 |
| Routing | no violation | 0 router violations | droute-15 |
| Static IR drop | at most 2% per rail | 1.52% on VDD, 1.00% on VSS at 127.1 mW (TT, workload activity, macros at their stated power) | sign-off ir and power on final-18 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants |
| Port skew | within 50 ps of the clock's mean at each port register | 37.8 ps at SS | sign-off clocks on final-18 |

## Status

Closure of release 1.1, class by class (before is final-8 and its sign-off
run, after is final-14 and its sign-off run, equal to final-15 of release
1.1; final-10 is release 1.0's). The figures of the current RTL's final-18
are in the table above and in the open items below.

| Class | Before | After | State |
|---|---|---|---|
| Core reset fan-out | one synchronizer drove 3,412 reset gate inputs through six placement buffers; 64 of 83 setup misses of final-6 | one registered copy for each unit (RTL freeze moved to 13d4e23); global route to extraction costs 16.7 ps in run -11 (22.9 ps in run -10) against 62.2 ps in run -6 | closed |
| Clock slew at TT | 71.2 ps on 21 pins; the flow's check saw none | 34.8 ps (43.1 ps on final-12); leaves of 12 sinks within 10.8 um, a leaf buffer for each macro clock, and a TT check on the flow's extraction that stops the final stage | closed |
| Data slew | 27 pins, 355 ps | none over 320 ps (worst 240.4 ps); every repair keeps data nets to 32 loads, which splits the long nets of up to 132 loads that broke the limit in final-9, and the placement estimate now reads wires at their extracted RC | closed |
| RTL comparison | 1,710 registers unpaired | every register and macro input pairs and compares (247 of 55,386 points on random cycles) | closed |
| Wire RC | R +24.2% on M2, C +6.1% on M5; slack -52.0 ps extracted against +10.5 ps | every layer within 4.1% (C) and 1.1% (R); slack +26.6 ps from the global-route parasitics against +10.2 ps extracted, 16.4 ps apart (20 ps bar). The estimate's parasitics file is made whole (it left 6,025 fF on pin nodes out) and data nets of three or more pins are scaled by their pin count; the placement estimate is scaled to extraction | closed on release 1.1; M5 and M6 over the bar on final-18 (open items) |
| Stage margins | passed while final-6 lost 62 ps | slack lost from each stage's result to the next stage's first timing, against its margin: placement to tree 43.6/45 ps, tree to global route 16.2/30, global route to extraction 16.7/20, ECO to final 0.0/10, final to sign-off 0.0/20. The placement stages see the clock gates' expected latency, which a gating check lost after the tree (86.4 ps on an earlier try of run -11) | closed on release 1.1; placement to tree 56.5/45 on final-18 (open items) |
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
  on final-18: 16 chains, 18,552 scan flops, 1,322 shift cycles).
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
* Two of our own flow checks fail on final-18, each a row in
  `signoff/pending`. `check-port-skew`: the tree stage leaves `in_i0_q[4]`
  32.1 ps from the mean of the clk port registers against the check's 30 ps
  (the ECO stage brings every port register within 37.8 ps in sign-off, limit
  50 ps). The ECO's port register swaps applied at the tree stage gave 26.0
  ps on run -15's placement in a trial of that stage alone, not carried
  through routing. `check-rc`: the global-route parasitics read M5 5.9% and
  M6 6.8% above extraction against the 5% bar (worst slack 25.08 ps
  estimated against 9.92 ps extracted, inside its 20 ps bar); the per-layer
  factors were fitted on run -10.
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
* Placement to tree: 56.5 ps lost on run -15 against the 45 ps margin
  (43.6 ps on release 1.1), so `check-margins` fails, a row in
  `signoff/pending`. The worst path at the tree's start launches from the
  correlator's power sums, whose gated branch ends 73 ps after the register
  leaves. With those sums on the ungated clock (a trial through the tree
  only) the loss grew to 69.4 ps on a CORDIC path of the header decoder from
  another late gated branch, so the trunk's late gated branches, which reach
  +150 ps around the register leaves, are the cause to mend
  ([runs/route.rst](runs/route.rst), [runs/functional.rst](runs/functional.rst)).
  On run -11 the path ran between two ungated registers whose clocks part at
  the tree's first level, and the tree's own skew and the derate on its
  unshared paths are not reduced yet.
* Port skew: the tree stage balances only scan chain ends, so the ECO stage
  makes the leaf driver of a port register slower or faster, with a 20 ps
  target in a settings file of its own (`flow/settings/eco_port_skew.tcl`)
  that overrides `eco.tcl`, because the tree stage reads `eco.tcl` as well.
  Sign-off reads 37.8 ps on final-18 against 50 ps.
* Tree pins: the taps that the trunk moves one level up are not held to its
  fanout limit (one third-level net of run -10 had 18 pins, whose tap inputs
  read 82.0 ps at TT in the flow's clock slew check). Run -13 held them to
  it from a clean checkout (commit 1b97c6f): worst tap input 58.2 ps against
  66.3 ps at TT on the placement estimate, and SIGNOFF PASS on its final-16
  with setup at +17.1 ps, but `check-rc` and `check-margins` failed (below),
  so the change was taken out again ([runs/route.rst](runs/route.rst)). The
  sink pins, which sign-off and the check judge, stay at or under 45.8 ps in
  the flow's check on final-18 (a macro clock pin) and 33.3 ps in sign-off.
* The global-route estimate's 20 ps bar holds on runs -11 and -12 (16.4 ps
  apart), -14 (18.3) and -15 (15.2) but not on run -13, whose tree and route differ from the same
  placement: 27.85 ps estimated against 2.75 ps extracted, on a path into the
  LENGTH table's write decode through nets of 10 to 28 loads. Its slack at
  global route was not read, so the part of the estimate in the loss is not
  known.
* The scaled placement estimate and the pin-count factors were fitted on run
  -10 and judged on runs -11 (rebuilt exactly by run -12), -13, -14 and -15;
  on runs -14 and -15 the M5 and M6 capacitance broke the 5% bar (row rc
  above).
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
  place-15) even at SPANS = 1; [runs/spans.rst](runs/spans.rst) lists where
  the cells go, and the power sums of the threshold test added about 530
  flops.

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

A routed run needs about 40 GB at THREADS=10 (39.7 GB peak in run -15) and
took 1 h 42 min from synthesis to GDS on 15 cores in run -15 (100 to 110
minutes on the machine of runs -8 to -12); the sign-off command about 25
minutes more, and the checks and views about 25 beside it.

A stage is rebuilt when the content of its inputs changes, and THREADS is one
of those inputs. CI runs `.ci/run`: the test command beside `make place`, the
early sign-off on the placed database, the floorplan checks, the mutant
proofs, the long-outage bench case (`make bench-outage`, 4.2 million clocks,
which the bench runs' time budget leaves out), and the self-test of the global-route parasitics correction
(`flow/scripts/route_parasitics.py --self-test`, which must refuse a bad file). It sets
`CI_PLACEMENT=1`, which stops global placement after the first of its two
timing reweightings to save time; the release flow never sets it. The reference model and the cases: `python3 -m model selftest`
and `python3 tests/gen_cases.py`.
