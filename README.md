# fsync

fsync is the PL header frame synchronizer of one carrier channel of a wideband
DVB-S2X demodulator. It takes two symbols per clock from timing recovery, finds
and decodes every PL header, estimates the carrier phase over the header and the
pilot blocks, and hands every symbol to the demapper 2,064 clocks later,
derotated and marked with frame and pilot flags, MODCOD and type. It is one flat
block in ASAP7 at 1.0 GHz with 16 fakeram7_256x32 macros, built with our own
Yosys and OpenROAD flow.

![Routed layout of run final-4, signal metals M2 to M7 of the GDS: the buffer macros in facing pairs along the north and south edges of the east half, the correlator and decoder in the west half](runs/fsync_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## Targets and results

Figures come from the runs named in the last column, listed in
[runs/README.rst](runs/README.rst). The layout figures are from one run of
`make gds THREADS=10` with the flow of commit d1e9776 (runs place-3, cts-3,
groute-3, final-4) and the whole sign-off run on its final database
(`signoff run signoff/fsync.toml -j 10 --record`, both modes, every group;
[runs/signoff.rst](runs/signoff.rst), figures in
[runs/signoff.csv](runs/signoff.csv)). The RTL has not changed since a7528be.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | +27.0 ps, TNS 0, extracted | sign-off slack on final-4 |
| Control clock | 400 MHz, 75 ps uncertainty | +600.8 ps (the flow's extraction); met in the sign-off run | final-4, sign-off slack |
| Hold | met at SS and FF, 8 ps uncertainty | +3.8 ps at SS; **-2.4 ps at FF on one of 33,129 endpoints** (scan_in[0] to chain 0), both modes | sign-off slack on final-4 |
| Throughput | 2 symbols per clock sustained | 2.0 | bench `test=workload` |
| Latency | at most 2,072 clocks, the same for every symbol | 2,064 clocks, spread 0, every run | bench |
| Cells | about 50,000 as placed | 82,305 placed, 90,740 routed (SPANS = 1); synthesis 84,940 | place-3, final-4 |
| Utilization | 48% at the floorplan | 47.5% at the floorplan, 50.8% final | `make check-utilization` on final-4 |
| Outline | 3:2 rectangle, fixed at RTL freeze | die 241.488 x 164.160 um, core 239.760 x 159.840 um | place-3 |
| SLVT | at most 25% of cells | 0.14% (126 cells) | `make check-slvt` on final-4 |
| Signal layers | M1 to M7, a third of M7 reserved | signals M2 to M7, clocks M4 to M7; 20 bands of 3.968 um at 11.904 um, 32.9% of the M7 tracks | `make check-layers` on final-4 |
| Routing | no violation | 0 router violations after six passes | droute-3, final-4 |
| Static IR drop | at most 2% per rail | 0.86% on VDD, 0.85% on VSS at 126 mW (TT, workload activity, 2 mW per macro), fed at the ten M9 pin shapes of each net | sign-off ir and power on final-4 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |

## Status

The block is not signed off: the whole sign-off run on final-4 ended
SIGNOFF FAIL, with 24 groups passed and rtl, structure, slack and clocks
failed; every miss, and each of our own checks that fails, is a row in
`signoff/pending`. RTL freeze is declared
at commit a7528be, and the outline is fixed from it
(`flow/settings/floorplan.tcl`, derived in doc/plan.rst).

Closed:
* Specification, interface and review table in doc/.
* Bit-exact reference model (`model/`) and the cases it generates (`tests/cases/`).
* The whole RTL at full size, SPANS = 1, chosen from the placed cell counts
  ([runs/spans.rst](runs/spans.rst)).
* The testbench: twelve runs, all passing against the model on every symbol
  output on every clock, with coverage and mutants as above; the gate-level
  runs of the synthesised and final netlists pass.
* Constraints for both modes; the flow from RTL to GDS (`make gds`), with
  scan, clock trees, repair at global route, routing with no violation, fill,
  extraction and stream-out. CI runs the test command, the flow to placement,
  the early sign-off and the floorplan check.
* The whole sign-off run in both modes, recorded in runs/signoff.csv;
  stage setup margins hold against it (`make check-margins`).
* Our own checks of the targets that the sign-off command does not measure
  (`scripts/checks/`, `make checks`), each seen to fail on a damaged input.

Open (each sign-off miss is a row in `signoff/pending`):
* Two scan ports are cut from their chains in the final netlist
  (`fsync:structure`, and chains 0 and 8 in `make check-scan-shift`):
  timing-driven global placement left a buffer with no load on the nets of
  scan_in[0] and scan_in[8], the stitching then gave those ports new nets,
  and the netlist names the dead nets after the ports. The database's chains
  are whole. The fix (remove loadless buffers before stitching) reruns the
  flow from global placement.
* Hold misses by 2.4 ps at FF on that same scan_in[0] path
  (`fsync:slack`). The ECO stage repairs it on extracted parasitics, but its
  detailed route reworks the whole block, so the GDS is from before it
  ([runs/route.rst](runs/route.rst)).
* Clock slew at TT: 84.7 ps against 60 ps on 22 of 16,214 clock pins
  (`fsync:clocks`); the flow sets no clock slew target of its own.
* RC correlation (`make check-rc`, row `rc`): global-route estimates read
  12% to 69% more capacitance per layer than extraction (M2 +68.6%), against
  the 5% bar; the worst-path slack is within 16.8 ps of extraction (bar 20).
* The RTL comparison (`fsync:rtl`) is incomplete: 1,131 RTL registers and
  976 netlist registers have no partner after synthesis, and 2,470 register
  next states differ in the check's comparison. The bench passes on both
  netlists (gatesim) and equiv passes; whether the differences are real is
  not settled.
* Detailed routing takes 1 h 48 min at ten threads and 35 GB; pin access on
  M2 is most of the work, not congestion (peak track use 55% on M4).
* The cell count is 65% above the planned 50,000 even at SPANS = 1
  ([runs/spans.rst](runs/spans.rst) lists where the cells go).
* Header decoding needs a high Es/N0 (about 1% wrong headers at 20 dB in the
  reference model), and tracking holds to 0.01 of the symbol rate; both are
  stated as limits in the specification.
* Three mutants survive, in the flywheel's result loads and lane tracking.
  [runs/mutants.rst](runs/mutants.rst) gives for each the reason no input
  reaches an output; that reasoning is not a proof.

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
    make signoff              # everything to GDS, then the sign-off run and our own checks
    make signoff RECORD=1     # the same, recording the figures in runs/signoff.csv
    make routed-picture routing-map   # GDS picture and routed track use of the final run

A routed run needs about 35 GB at THREADS=10 and two and a half hours from
synthesis to GDS on 15 cores; the whole sign-off run about 40 minutes more.

A stage is rebuilt when the content of its inputs changes. The reference model
and the cases: `python3 -m model selftest` and `python3 tests/gen_cases.py`.
