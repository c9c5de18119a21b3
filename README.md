# fsync

fsync is the PL header frame synchronizer of one carrier channel of a wideband
DVB-S2X demodulator. It takes two symbols per clock from timing recovery, finds
and decodes every PL header (DVB-S2 and DVB-S2X MODCODs), estimates the carrier
phase over the header and the pilot blocks, and hands every symbol to the
demapper 2,064 clocks later, derotated and marked with frame and pilot flags,
MODCOD and type. It is one flat block in ASAP7 at 1.0 GHz with 16
fakeram7_256x32 macros, built with our own Yosys and OpenROAD flow, and the
chip holds four copies of it.

![Routed layout of final-12, M2 to M7 of the GDS](runs/fsync_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst), and the integration
notes are in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

## Targets and results

fsync is signed off by the sign-off command. The whole sign-off run on
final-12, the database of the current flow, ended SIGNOFF PASS with 28 groups
passed, and so did the release's (run -9, commit 76f208f, final-10).
`signoff/pending` holds no fsync row. Three of our own flow checks, `rc`,
`margins` and `port-skew`, fail and stay open (below).

The figures come from run -10, `make signoff RECORD=1 THREADS=10` from a
clean checkout of commit c6dbe3a with an empty build folder, which built the
RTL of 13d4e23 with one clock trunk for gates and registers. Its first
sign-off run, on final-11, failed port skew by 0.4 ps. The ECO stage of
commit 33ec5ae then ran again in the same build folder, followed by the
final stage, the sign-off command in both modes with every group, our own
checks and the hand-off views, on final-12
([runs/signoff.rst](runs/signoff.rst)). The stages up to routing have the
same inputs in both commits, so make kept them. The sign-off figures are in
[runs/signoff.csv](runs/signoff.csv), and the runs are listed in
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | +10.2 ps, TNS 0 | sign-off slack on final-12 |
| Control clock | 400 MHz, 75 ps uncertainty | +599.1 ps (the flow's extraction); met in the sign-off run | final-12 |
| Hold | met at SS and FF, 8 ps uncertainty | +3.2 ps at FF, +11.2 ps at TT, +15.4 ps at SS, both modes | sign-off slack on final-12 |
| Clock slew | at most 60 ps at TT | 43.1 ps at the register clock pins; 45.4 ps at the macro clock pins in the flow's check | sign-off clocks, flow's clock slew check on final-12 |
| Data slew | at most 320 ps | 305.3 ps at SS, none over the limit at any corner | sign-off electrical on final-12 |
| Throughput | 2 symbols per clock sustained | 2.0 | bench `test=workload` |
| Latency | at most 2,072 clocks, the same for every symbol | 2,064 clocks, spread 0, every run | bench |
| Cells | about 50,000 as placed | 90,912 placed, 98,013 routed (SPANS = 1); synthesis 92,117 | place-10, final-12 |
| Utilization | 48% at the floorplan | 47.75% at the floorplan, 51.14% final | `make check-utilization` on final-12 |
| Outline | 3:2 die, at most 42,579 um2 | die 252.720 x 168.480 um (42,578 um2), core 246.240 x 164.160 um | sign-off goals on final-12 |
| SLVT | at most 25% of cells | 0.1% (138 cells) | `make check-slvt` on final-12 |
| Signal layers | M1 to M7, a third of M7 reserved | signals M2 to M7, clocks M4 to M7; 21 bands of 3.968 um at 11.904 um, 33.0% of the M7 tracks | `make check-layers` on final-12 |
| Routing | no violation | 0 router violations | droute-10 |
| Static IR drop | at most 2% per rail | 1.52% on VDD, 1.00% on VSS at 125.4 mW (TT, workload activity, macros at their stated power) | sign-off ir and power on final-12 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants |

## Status

Closure, class by class (before is final-8 and its sign-off run, after is
final-12 and its sign-off run; final-10 is the release's):

| Class | Before | After | State |
|---|---|---|---|
| Core reset fan-out | one synchronizer drove 3,412 reset gate inputs through six placement buffers; 64 of 83 setup misses of final-6 | one registered copy for each unit (RTL freeze moved to 13d4e23); global route to extraction costs 22.9 ps (20.7 ps in run -8) against 62.2 ps in run -6 | closed |
| Clock slew at TT | 71.2 ps on 21 pins; the flow's check saw none | 43.1 ps (31.1 ps on the release's tree); leaves of 12 sinks within 10.8 um, a leaf buffer for each macro clock, and a TT check on the flow's extraction that stops the final stage | closed |
| Data slew | 27 pins, 355 ps | none over 320 ps (worst 305.3 ps); every repair keeps data nets to 32 loads, which splits the long nets of up to 132 loads that broke the limit in final-9 | closed |
| RTL comparison | 1,710 registers unpaired | every register and macro input pairs and compares (247 of 55,386 points on random cycles) | closed |
| Wire RC | R +24.2% on M2, C +6.1% on M5; slack -52.0 ps extracted against +10.5 ps | every layer within 2.4% (C) and 2.8% (R); slack 20.5 ps against -2.4 ps, 2.85 ps over the 20 ps bar | open |
| Stage margins | passed while final-6 lost 62 ps | measured from each stage's result to the next stage's first timing, ECO stage included; with one trunk for gates and registers the tree loses 14.5 ps against 20 (64.4 ps on the builder's tree), extraction 22.9 ps against 20 | open |
| Hold | +1.4 ps at SS, +3.5 ps at FF | +15.4 ps at SS, +3.2 ps at FF in sign-off; +6.3 ps at FF in the flow's extraction, over its 5 ps margin | closed |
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
* One clock trunk for gates and registers (`flow/scripts/cts_trunk.tcl`):
  the clock gates hang on the register tree through small taps, so launch
  and capture share most of their latency (register leaves at 352 ps
  against about 460 ps on the builder's tree, [runs/route.rst](runs/route.rst)).
  The ECO stage holds the port registers to their clock's mean.

Open (the first three are rows in `signoff/pending`):
* Wire RC (`rc`): the worst path reads 20.48 ps from global-route
  parasitics against -2.37 ps extracted on run -10, 2.85 ps over the 20 ps
  bar, while every layer is inside its bars. On that path the estimate reads
  both clocks 5% to 6% slow and the data nets with many loads 5% to 14% low.
  The pin-count model breaks M2 or M6 when applied alone; a correction by
  net kind fitted together with the layer factors is the next step
  ([runs/rc_fit.rst](runs/rc_fit.rst)).
* Stage margins (`margins`): extraction costs 22.9 ps against the route
  margin of 20 ps, on a clock gating check whose gate the trunk hangs early
  and the same estimate error as `rc`. The tree's own loss (64.4 ps on the
  builder's tree) is 14.5 ps with the trunk, inside its 20 ps margin
  ([runs/route.rst](runs/route.rst)).
* Port skew at the tree (`port-skew`): with the scan chain ends counted as
  sign-off counts them, the port registers of clk spread 58.2 ps at the
  tree stage of run -10 and 40.4 ps on the release's tree, against the
  check's 30 ps. Sign-off passes final-12 at 42.8 ps against 50 ps after the
  ECO stage's leaf swaps (it failed final-11 by 0.4 ps); the trunk should
  hold the port registers' branches to the mean itself.
* Tree pins: the taps that the trunk moves one level up are not held to its
  fanout limit, and 18 pins on one third-level net reach 82.0 ps at TT in
  the flow's clock slew check. The sink pins, which sign-off and the check
  judge, stay at or under 45.4 ps.
* The ECO round with new cells (`make eco_route`) stops in detailed routing
  with DRT-1231 on one scan enable pin whenever that pin's net is routed
  again, so it is not in the chain to GDS ([runs/route.rst](runs/route.rst)).
* Acquisition decodes found headers with the differential frequency estimate.
  Trial frequencies around it are not built, so acquisition needs a high
  Es/N0; predicted headers use the tracked frequency.
* Header decoding needs a high Es/N0 (about 1% wrong headers at 20 dB in the
  reference model), and tracking holds to 0.01 of the symbol rate; both are
  stated as limits in the specification.
* Three mutants survive (the flywheel's MODCOD load and found flag, and the
  reset value of the decoder's done flag). They are argued unobservable in
  [runs/mutants.rst](runs/mutants.rst), without a proof.
* out_modcod is 6 bits wide (b0 in bit 5), one more than the plan's port
  list, to carry the DVB-S2X MODCODs.
* The cell count is 82% above the planned 50,000 as placed (90,912) even at
  SPANS = 1; [runs/spans.rst](runs/spans.rst) lists where the cells go.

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

Since the release, the flow builds one clock trunk for gates and registers
and holds the port registers to their mean in the ECO stage. Its database,
final-12 (run -10), is signed off as well (above), with 1,724 fewer cells
than final-10 and setup at +10.2 ps against +10.0 ps. It is not a release: three of our
own checks fail on it, as they list in `signoff/pending`.

## Tools

The project needs these installed tools: the `signoff` command (sign-off;
only its SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the ASAP7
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
    make routed-picture routing-map drop-map   # pictures and maps of the final run

A routed run needs about 37 GB at THREADS=10 and about 100 to 110 minutes
from synthesis to GDS on 15 cores (the route stage 71 minutes in run -8, 81
in run -10); the sign-off command about 25 to 30 minutes more, and the
checks and views about 40.

A stage is rebuilt when the content of its inputs changes, and THREADS is one
of those inputs. CI runs `.ci/run`: the test command beside `make place`, the
early sign-off on the placed database and the floorplan checks. It sets
`CI_PLACEMENT=1`, which stops global placement after the first of its two
timing reweightings to save time; the release flow never sets it. The reference model and the cases: `python3 -m model selftest`
and `python3 tests/gen_cases.py`.
