# fsync

fsync is the PL header frame synchronizer of one carrier channel of a wideband
DVB-S2X demodulator. It takes two symbols per clock from timing recovery, finds
and decodes every PL header (DVB-S2 and DVB-S2X MODCODs), estimates the carrier
phase over the header and the pilot blocks, and hands every symbol to the
demapper 2,064 clocks later, derotated and marked with frame and pilot flags,
MODCOD and type. It is one flat block in ASAP7 at 1.0 GHz with 16
fakeram7_256x32 macros, built with our own Yosys and OpenROAD flow, and the
chip holds four copies of it.

![Routed layout of final-9, M2 to M7 of the GDS](runs/fsync_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst), and the integration
notes are in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

## Targets and results

The block is not signed off. The whole sign-off run on final-9 ended
SIGNOFF OPEN, with 27 groups passed and electrical open on its pending rows
([runs/signoff.rst](runs/signoff.rst)).

The figures come from run -7, `make gds THREADS=10` from an empty build
folder on the RTL of commit 13d4e23 with the flow of commit 8c104ef through
routing, then the ECO and final stages of commit 3048a67 on that routed
database (final-9), and the whole sign-off run on final-9
(`make signoff RECORD=1 THREADS=10`: the sign-off command, both modes, every
group, figures in [runs/signoff.csv](runs/signoff.csv); then our own checks and
the hand-off views). The runs are listed in [runs/README.rst](runs/README.rst).
The commits after 3048a67 add records, the test case sparse_reset, the ECO
round with new cells outside the chain to GDS, and the CI placement variant;
none of them changes a stage that built final-9 except global placement's
CI-only branch, and no run has been made on them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | +10.5 ps, TNS 0 | sign-off slack on final-9 |
| Control clock | 400 MHz, 75 ps uncertainty | +592.6 ps (the flow's extraction); met in the sign-off run | final-9 |
| Hold | met at SS and FF, 8 ps uncertainty | +6.5 ps at FF, +17.2 ps at SS, both modes | sign-off slack on final-9 |
| Clock slew | at most 60 ps at TT | 30.3 ps at the register clock pins; 39.0 ps at the macro clock pins in the flow's check | sign-off clocks, flow's clock slew check on final-9 |
| Data slew | at most 320 ps | 339.6 ps at SS, 345.4 ps at TT, 365.9 ps at FF on the loads of three nets (open) | sign-off electrical on final-9 |
| Throughput | 2 symbols per clock sustained | 2.0 | bench `test=workload` |
| Latency | at most 2,072 clocks, the same for every symbol | 2,064 clocks, spread 0, every run | bench |
| Cells | about 50,000 as placed | 88,807 placed, 98,346 routed (SPANS = 1); synthesis 92,117 | place-7, final-9 |
| Utilization | 48% at the floorplan | 47.75% at the floorplan, 50.99% final | `make check-utilization` on final-9 |
| Outline | 3:2 die, at most 42,579 um2 | die 252.720 x 168.480 um (42,578 um2), core 246.240 x 164.160 um | sign-off goals on final-9 |
| SLVT | at most 25% of cells | 0.3% (259 cells) | `make check-slvt` on final-9 |
| Signal layers | M1 to M7, a third of M7 reserved | signals M2 to M7, clocks M4 to M7; 21 bands of 3.968 um at 11.904 um, 33.0% of the M7 tracks | `make check-layers` on final-9 |
| Routing | no violation | 0 router violations after seven passes | droute-7 |
| Static IR drop | at most 2% per rail | 1.52% on VDD, 1.00% on VSS at 126.0 mW (TT, workload activity, macros at their stated power) | sign-off ir and power on final-9 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants |

## Status

Closure, class by class (before is final-8 and its sign-off run, after is
final-9 and its sign-off run):

| Class | Before | After | State |
|---|---|---|---|
| Core reset fan-out | one synchronizer drove 3,412 reset gate inputs through six placement buffers; 64 of 83 setup misses of final-6 | one registered copy for each unit (RTL freeze moved to 13d4e23); extraction cost 15.6 ps against 62.2 ps | closed |
| Clock slew at TT | 71.2 ps on 21 pins; the flow's check saw none | 30.3 ps; leaves of 12 sinks within 10.8 um, a leaf buffer for each macro clock, and a TT check on the flow's extraction that stops the final stage (it fails on final-8) | closed |
| Data slew | 27 pins, 355 ps | 49 pins, 366 ps, on three high-fanout nets; slew repair at global route did not reach them, and the rebuffering ECO stops in detailed routing | open |
| RTL comparison | 1,710 registers unpaired | every register and macro input pairs and compares (249 of 55,386 points on random cycles) | closed |
| Wire RC | R +24.2% on M2, C +6.1% on M5; slack -52.0 ps extracted against +10.5 ps | R within 3%, C within 5% but M3 at -5.65%; slack 10.3 ps against -5.6 ps | open (M3 capacitance) |
| Stage margins | passed while final-6 lost 62 ps | measured from each stage's result to the next stage's first timing, ECO stage included; fails on the tree (73.3 ps) and on extraction (15.6 ps) | open |
| Hold | +1.4 ps at SS, +3.5 ps at FF | +17.2 ps at SS, +6.5 ps at FF, over the flow's 5 ps margin at both corners | closed |
| Outline | die 1.472:1 | die 3:2, 42,578 um2; the floorplan check judges the die's aspect | closed |

Closed:
* Specification, interface and review tables in doc/, including the core
  reset distribution (review R22), and the integration notes.
* Bit-exact reference model (`model/`) and the cases it generates (`tests/cases/`).
* The whole RTL at full size, SPANS = 1 ([runs/spans.rst](runs/spans.rst)),
  with DVB-S2X MODCODs, the tracked frequency for predicted headers, found
  frames handed on to the outputs, and the core reset through a registered
  copy for each unit.
* The testbench: twelve runs, all passing against the model on every symbol
  output on every clock; the gate-level runs of the synthesised and final
  netlists pass.
* Constraints for both modes; the flow from RTL to GDS (`make gds`), with
  scan, clock trees, repair at global route, routing with no violation, an
  ECO stage of threshold swaps on extracted parasitics, fill, extraction,
  the clock slew check and stream-out.
* Hand-off views (`make views`, `make check-views`): GDS, LEF abstract with the
  M7 bands open, standalone SDC per mode, Liberty models per mode at SS, FF
  and TT, netlist and SPEF; each read back, and the read-back fails on
  damaged views.
* The scan chains are whole in the final netlist (`make check-scan-shift`:
  16 chains, 18,009 scan flops, 1,286 shift cycles).
* Our own checks of the targets that the sign-off command does not measure
  (`scripts/checks/`, `make checks`), each seen to fail on a damaged input.

Open (each is a row in `signoff/pending`):
* Data slew (`fsync:electrical`): the loads of three placement buffers with 47
  to 96 loads each read up to 366 ps at FF against 320 ps. Global-route
  parasitics read these long nets well below their extracted slew, so the
  route stage's 20% slew margin missed them, and the ECO stage's threshold
  swaps cannot fix a wire-dominated slew. An ECO round that rebuffers and
  routes only the changed nets (`make eco_route`) inserts seven buffers and
  keeps every other wire, but its detailed route stops with DRT-1231 on an
  untouched flop's scan enable pin beside the changes
  ([runs/route.rst](runs/route.rst)), so it is not in the chain to GDS.
* Wire RC (`rc`): M3 capacitance reads -5.65% against 5%
  ([runs/rc_fit.rst](runs/rc_fit.rst)).
* Stage margins (`margins`): the clock tree costs 73.3 ps before its repair,
  from the skew between the register tree and the gated branches, and
  extraction 15.6 ps against the route stage's 10 ps.
* Release 1.0 is not made: no `make signoff` from a clean checkout has run
  on these commits yet.
* Acquisition decodes found headers with the differential frequency estimate.
  Trial frequencies around it are not built, so acquisition needs a high
  Es/N0; predicted headers use the tracked frequency.
* Header decoding needs a high Es/N0 (about 1% wrong headers at 20 dB in the
  reference model), and tracking holds to 0.01 of the symbol rate; both are
  stated as limits in the specification.
* Three mutants survive. The sign-off run on final-9 left four; the new
  case sparse_reset catches the correlator buffer stage's reset, and a run of
  the mutants group alone after it (`signoff run signoff/fsync.toml --only
  mutants -j 6` with its own output folder) gave 29 of 30 and 18 of 20. The
  three left (the flywheel's MODCOD load and found flag, and the reset value
  of the decoder's done flag) are argued unobservable in
  [runs/mutants.rst](runs/mutants.rst), without a proof.
* out_modcod is 6 bits wide (b0 in bit 5), one more than the plan's port
  list, to carry the DVB-S2X MODCODs.
* The cell count is 78% above the planned 50,000 as placed (88,807) even at
  SPANS = 1; [runs/spans.rst](runs/spans.rst) lists where the cells go.

## Release 1.0

Not made yet. The candidate is the commit that carries this README, with
the figures above from run -7 and the whole sign-off run on final-9, which
is not signed off (electrical open). The release run, `make signoff` from a
clean checkout with an empty build folder, has not been run on it.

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

A routed run needs about 37 GB at THREADS=10 and about two hours from
synthesis to GDS on 15 cores (the route stage 95 minutes in run -7); the
sign-off command about 30 minutes more, and the checks and views about 40.

A stage is rebuilt when the content of its inputs changes, and THREADS is one
of those inputs. CI runs `.ci/run`: the test command beside `make place`, the
early sign-off on the placed database and the floorplan checks. It sets
`CI_PLACEMENT=1`, which stops global placement after the first of its two
timing reweightings to save time; the release flow never sets it. The reference model and the cases: `python3 -m model selftest`
and `python3 tests/gen_cases.py`.
