# fsync

fsync is the PL header frame synchronizer of one carrier channel of a wideband
DVB-S2X demodulator. It takes two symbols per clock from timing recovery, finds
and decodes every PL header, estimates the carrier phase over the header and the
pilot blocks, and hands every symbol to the demapper 2,064 clocks later,
derotated and marked with frame and pilot flags, MODCOD and type. It is one flat
block in ASAP7 at 1.0 GHz with 16 fakeram7_256x32 macros, built with our own
Yosys and OpenROAD flow.

![Placed layout: buffer banks along the north and south edges of the east half, correlator and decoder in the west half](runs/fsync_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## Targets and results

Figures come from the runs named in the last column, listed in
[runs/README.rst](runs/README.rst). The function figures are from
`signoff run --only lock,design,bench,coverage,mutants` on commit 51a7867.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | WNS +34.9 ps, TNS 0 after placement, ideal clock | place-s1 |
| Control clock | 400 MHz, 75 ps uncertainty | WNS +597.5 ps after placement | place-s1 |
| Hold | met at SS and FF, 8 ps uncertainty | not measured yet: no clock tree | |
| Throughput | 2 symbols per clock sustained | 2.0 | bench `test=workload` |
| Latency | at most 2,072 clocks, the same for every symbol | 2,064 clocks, spread 0, every run | bench |
| Cells | about 50,000 as placed | 81,587 (SPANS = 1) | place-s1 |
| Utilization | 48% at the floorplan | 47.6% after placement | place-s1 |
| Outline | 3:2 rectangle | die 241.5 x 164.2 um, core 239.8 x 159.8 um | place-s1 |
| SLVT | at most 25% of cells | 0% | place-s1 |
| Signal layers | M1 to M7, a third of M7 reserved | M7 bands in place; not routed yet | place-s1 |
| Static IR drop | at most 2% per rail | not measured yet | |
| Coverage | 90% of lines and branches | 99.5% lines, 99.2% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants |

## Status

The block is not signed off. What is done and what is open, as of the commit
named above:

Closed:
* Specification, interface and review table in doc/.
* Bit-exact reference model (`model/`) and the cases it generates (`tests/cases/`).
* The whole RTL at full size, SPANS = 1, chosen from the placed cell counts
  ([runs/spans.rst](runs/spans.rst)).
* The testbench: twelve runs, all passing against the model on every symbol
  output on every clock, with coverage and mutants as above.
* Constraints for both modes, and the flow through placement with timing met
  at the slow corner.

Open:
* The clock trees, routing, GDS and a whole sign-off run in both modes.
* The cell count is 63% above the planned 50,000 even at SPANS = 1
  ([runs/spans.rst](runs/spans.rst) lists where the cells go).
* Header decoding needs a high Es/N0 (about 1% wrong headers at 20 dB in the
  reference model), and tracking holds to 0.01 of the symbol rate; both are
  stated as limits in the specification.
* Surviving mutants: 4 of 30 and 2 of 20 (listed in the sign-off report) still
  need better tests.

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
