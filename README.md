# fsync

fsync is the PL header frame synchronizer of one carrier channel of a wideband
DVB-S2X demodulator. It takes two symbols per clock from timing recovery, finds
and decodes every PL header (DVB-S2 and DVB-S2X MODCODs), estimates the carrier
phase over the header and the pilot blocks, and hands every symbol to the
demapper 2,064 clocks later, derotated and marked with frame and pilot flags,
MODCOD and type. It is one flat block in ASAP7 at 1.0 GHz with 16
fakeram7_256x32 macros, built with our own Yosys and OpenROAD flow.

![Routed layout of run final-8, signal metals M2 to M7 of the GDS: the buffer macros in facing pairs along the north and south edges of the east half, the correlator and decoder in the west half](runs/fsync_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## Targets and results

Figures come from the runs named in the last column, listed in
[runs/README.rst](runs/README.rst). The layout figures are from one run of
`make gds THREADS=10` on the RTL of d069bd3 with the flow of commit 6a81a86
through routing (runs place-6 to droute-6), then the ECO and final stages of
commit 3a0e04d on that routed database (run final-8), and the whole sign-off
run on final-8 (`signoff run signoff/fsync.toml -j 10 --record`, both modes,
every group; [runs/signoff.rst](runs/signoff.rst), figures in
[runs/signoff.csv](runs/signoff.csv)), which also gives the function
figures (bench, coverage, mutants). The RTL has not changed since d069bd3,
and the tests since 50f2613.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | +11.0 ps, TNS 0, extracted | sign-off slack on final-8 |
| Control clock | 400 MHz, 75 ps uncertainty | +663.1 ps (the flow's extraction); met in the sign-off run | final-8, sign-off slack |
| Hold | met at SS and FF, 8 ps uncertainty | +1.4 ps at SS, +3.5 ps at FF, both modes (scan input to the first flop of its chain) | sign-off slack on final-8 |
| Throughput | 2 symbols per clock sustained | 2.0 | bench `test=workload` |
| Latency | at most 2,072 clocks, the same for every symbol | 2,064 clocks, spread 0, every run | bench |
| Cells | about 50,000 as placed | 88,596 placed, 98,616 routed (SPANS = 1); synthesis 91,912 | place-6, final-8 |
| Utilization | 48% at the floorplan | 47.65% at the floorplan, 51.04% final | `make check-utilization` on final-8 |
| Outline | 3:2 rectangle, fixed at RTL freeze | die 247.968 x 168.480 um, core 246.240 x 164.160 um | place-6 |
| SLVT | at most 25% of cells | 0.5% (490 cells) | `make check-slvt` on final-8 |
| Signal layers | M1 to M7, a third of M7 reserved | signals M2 to M7, clocks M4 to M7; 21 bands of 3.968 um at 11.904 um, 33.6% of the M7 tracks | `make check-layers` on final-8 |
| Routing | no violation | 0 router violations after seven passes | droute-6 |
| Static IR drop | at most 2% per rail | 1.09% on VDD, 1.50% on VSS at 126.3 mW (TT, workload activity, macros at their stated power), fed at the ten M9 pin shapes of each net | sign-off ir and power on final-8 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |

## Status

The block is not signed off. The whole sign-off run on final-8 ended
SIGNOFF FAIL, with 25 groups passed, clocks failed, and rtl and electrical
open on their pending rows. The clock slew miss has had its pending rows
since then, and a run of the clocks and electrical groups alone on the same
database reported both open. Every miss, and each of our own checks that fails, is a row in
`signoff/pending`. RTL freeze is declared at commit
d069bd3, and the outline is fixed from it (`flow/settings/floorplan.tcl`,
derived in doc/plan.rst).

Closed:
* Specification, interface and review tables (first and second review) in doc/.
* Bit-exact reference model (`model/`) and the cases it generates (`tests/cases/`).
* The whole RTL at full size, SPANS = 1, chosen from the placed cell counts
  ([runs/spans.rst](runs/spans.rst)), with DVB-S2X MODCODs (b0 from the PLS
  code's quarter turn), the tracked frequency for predicted headers, found
  frames handed on to the outputs, and the first word after a control reset
  taken as a packet header.
* The testbench: twelve runs, all passing against the model on every symbol
  output on every clock, with coverage and mutants as above; the gate-level
  runs of the synthesised and final netlists pass.
* Constraints for both modes; the flow from RTL to GDS (`make gds`), with
  scan, clock trees, repair at global route,
  routing with no violation, an ECO stage of threshold swaps on extracted
  parasitics, fill, extraction and stream-out. CI runs the test command, the
  flow to placement, the early sign-off and the floorplan check.
* The scan chains are whole in the final netlist (`make check-scan-shift`:
  16 chains, 18,064 scan flops, 1,289 shift cycles).
* The whole sign-off run in both modes, recorded in runs/signoff.csv.
* Our own checks of the targets that the sign-off command does not measure
  (`scripts/checks/`, `make checks`), each seen to fail on a damaged input.

Open (each sign-off miss is a row in `signoff/pending`):
* Clock slew at TT: 71.2 ps against 60 ps on 21 of 18,068 clock pins
  (`fsync:clocks`). The flow sets a 50 ps clock slew target, but its repair
  and its check do not see it (the worst leaf net reads 107.9 ps at SS in the
  flow's own extraction).
* Data slew: 27 loads of one placement buffer at up to 355 ps against
  320 ps after extraction (`fsync:electrical`). The ECO stage only swaps
  threshold flavours, which no longer fixes this net; a slew margin in the
  route stage's repair is the likely fix.
* The RTL comparison (`fsync:rtl`) pairs the flops of unpacked arrays with
  the wrong elements, because synthesis widens the arrays into wide memory
  words first. Mapping the arrays to flops before synthesis paired every
  register in a trial to the scan stage ([runs/rtl_check.rst](runs/rtl_check.rst));
  the change needs a full run and is not in the flow yet.
* RC correlation (`make check-rc`, row `rc`): after the per-layer fit,
  capacitance is within 5% but on M5 (+6.1%), and resistance reads 24% high
  on M2 and 14% on M3 ([runs/rc_fit.rst](runs/rc_fit.rst)). With the fit,
  global route no longer reads pessimistic, and final-6 lost 62 ps of setup
  to extraction, which the ECO stage won back with 423 threshold swaps.
* Hold at the fast corner is +3.5 ps in the sign-off run, and the ECO stage
  stopped at +4.1 ps in its own view, short of its 5 ps margin.
* Acquisition still decodes found headers with the differential frequency
  estimate. Trial frequencies around it are not built, so acquisition needs a
  high Es/N0 (doc/plan.rst states the limit); predicted headers use the
  tracked frequency.
* out_modcod is 6 bits wide (b0 in bit 5), one more than the plan's port
  list, to carry the DVB-S2X MODCODs.
* The cell count is 77% above the planned 50,000 as placed (88,596) even at SPANS = 1
  ([runs/spans.rst](runs/spans.rst) lists where the cells go).
* Header decoding needs a high Es/N0 (about 1% wrong headers at 20 dB in the
  reference model), and tracking holds to 0.01 of the symbol rate; both are
  stated as limits in the specification.
* Two mutants survive, in the flywheel's MODCOD load and found flag.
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

A routed run needs about 38 GB at THREADS=10 and about two hours from
synthesis to GDS on 15 cores (detailed routing 90 minutes); the whole
sign-off run about 70 minutes more.

A stage is rebuilt when the content of its inputs changes, and THREADS is one
of those inputs. The reference model and the cases: `python3 -m model selftest`
and `python3 tests/gen_cases.py`.
