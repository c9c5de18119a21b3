# fsync

fsync is the PL header frame synchronizer of one carrier channel of a wideband
DVB-S2X demodulator. It takes two symbols per clock from timing recovery, finds
and decodes every PL header, estimates the carrier phase over the header and the
pilot blocks, and hands every symbol to the demapper 2,064 clocks later,
derotated and marked with frame and pilot flags, MODCOD and type. It is one flat
block in ASAP7 at 1.0 GHz with 16 fakeram7_256x32 macros, built with our own
Yosys and OpenROAD flow.

![Layout after the clock tree (run cts-2): the buffer macros in facing pairs along the north and south edges of the east half, the correlator and decoder in the west half, the grey bands the M7 reservation](runs/fsync_cts.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## Targets and results

Figures come from the runs named in the last column, listed in
[runs/README.rst](runs/README.rst). The function figures are from
`signoff run --only lock,design,bench,coverage,mutants` on commit be60c9f.
The RTL has not changed since a7528be.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | +16.8 ps after placement, +2.6 ps after the clock tree, -41.3 ps (TNS -575 ps) with global-route parasitics; not routed | place-2, cts-2, groute-2 |
| Control clock | 400 MHz, 75 ps uncertainty | +576.0 ps with global-route parasitics | groute-2 |
| Hold | met at SS and FF, 8 ps uncertainty | +5.0 ps at FF after the clock tree, -9.1 ps with global-route parasitics | cts-2, groute-2 |
| Throughput | 2 symbols per clock sustained | 2.0 | bench `test=workload` |
| Latency | at most 2,072 clocks, the same for every symbol | 2,064 clocks, spread 0, every run | bench |
| Cells | about 50,000 as placed | 82,305 placed, 90,519 with the clock tree and hold buffers (SPANS = 1) | place-2, cts-2 |
| Utilization | 48% at the floorplan | 47.5% at the floorplan, 50.3% after the clock tree | place-2, cts-2 |
| Outline | 3:2 rectangle, fixed at RTL freeze | die 241.488 x 164.160 um, core 239.760 x 159.840 um | place-2 |
| SLVT | at most 25% of cells | 0.03% (31 cells) | cts-2 |
| Signal layers | M1 to M7, a third of M7 reserved | 20 bands of 3.968 um at 11.904 um, 32.9% of the M7 tracks; no global-route overflow | groute-2 |
| Static IR drop | at most 2% per rail | not measured: no routed database | |
| Coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |

## Status

The block is not signed off. RTL freeze is declared at commit a7528be, and
the outline is fixed from it (`flow/settings/floorplan.tcl`).

Closed:
* Specification, interface and review table in doc/.
* Bit-exact reference model (`model/`) and the cases it generates (`tests/cases/`).
* The whole RTL at full size, SPANS = 1, chosen from the placed cell counts
  ([runs/spans.rst](runs/spans.rst)).
* The testbench: twelve runs, all passing against the model on every symbol
  output on every clock, with coverage and mutants as above.
* Constraints for both modes and the flow through placement with setup met at
  the slow corner. CI runs the test command, the flow to placement, the early
  sign-off and the floorplan check.
* Scan: 16 chains stitched by location (15 on clk, one on ctrl_clk), shifted
  through in simulation by `make check-scan-shift`.
* Our own checks of the targets that the sign-off command does not measure
  (`scripts/checks/`, `make checks`), each seen to fail on a damaged input.

Open:
* Detailed routing, the ECO stage, GDS and a whole sign-off run in both modes
  ([runs/route.rst](runs/route.rst)). Setup misses by 41 ps at global route in
  the derotator multiply; the RTL fix is described there.
* Stage setup margins are 0 in the flow settings, so `make check-margins`
  fails until each stage carries its own.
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

A stage is rebuilt when the content of its inputs changes. The reference model
and the cases: `python3 -m model selftest` and `python3 tests/gen_cases.py`.
