# fsync block flow

THREADS ?= 4
VT_ORDER ?= LVT RVT SLVT
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

BUILD := build/fsync
TECH := build/tech
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RTL_FILES ?= $(shell $(PYTHON) flow/scripts/rtl_sources.py)
RTL_INCLUDES ?= $(shell $(PYTHON) flow/scripts/rtl_sources.py --inc)
SDC_FUNC := constraints/fsync_func.sdc
SDC_SHIFT := constraints/fsync_shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) constraints/fsync_common.sdc

export TMPDIR := /tmp
export THREADS
export TECH_DIR := $(abspath $(TECH))
export FLOW_DIR := $(abspath flow)
export OUT_DIR := $(abspath $(BUILD))
export SDC_FILE := $(abspath $(SDC_FUNC))
export SYNTH_NETLIST := $(abspath $(BUILD)/1_synth.v)
export RTL_FILES RTL_INCLUDES

STAGE = $(PYTHON) flow/scripts/stage.py --stamps $(STAMPS) --env THREADS,VT_ORDER --name
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)
COMMON = flow/scripts/open.tcl $(TECH)/tech.tcl
SETTINGS = flow/settings

# Stream-out views, read from the technology set-up once it exists
tech_value = $(shell sed -n 's/^set $(1) //p' $(TECH)/tech.tcl 2>/dev/null | tr -d '{}[]' | sed 's/^list //')
LAYER_MAP = $(call tech_value,layer_map)
STREAM_LEFS = $(call tech_value,tech_lef) $(call tech_value,cell_lefs) $(call tech_value,macro_lefs)
STREAM_GDS = $(call tech_value,cell_gds)

.PHONY: all tech synth scan floorplan pdn global place cts route final gds eco eco_route picture \
	check-floorplan check-floorplan-bad ci clean

all: place

tech:
	$(STAGE) tech --log $(LOGS)/0_tech.log --inputs flow/tech/setup.py \
	  --outputs $(TECH)/tech.tcl $(TECH)/rc.tcl $(TECH)/via_rc.tcl $(TECH)/route_layers.tcl $(TECH)/m7_bands.tcl \
	  -- $(PYTHON) flow/tech/setup.py --out $(TECH) --vt $(VT_ORDER)

synth: tech
	$(STAGE) synth --log $(LOGS)/1_synth.log \
	  --inputs $(RTL_FILES) flow/scripts/synth.tcl $(SETTINGS)/synth.tcl $(TECH)/tech.tcl \
	  --outputs $(BUILD)/1_synth.v -- $(YOSYS) -c flow/scripts/synth.tcl

scan: synth
	$(STAGE) scan --log $(LOGS)/2_scan.log \
	  --inputs $(BUILD)/1_synth.v flow/scripts/scan.tcl flow/scripts/scan_chains.tcl $(COMMON) \
	  --outputs $(BUILD)/2_scan.odb -- $(OPENROAD_RUN) flow/scripts/scan.tcl

floorplan: scan
	$(STAGE) floorplan --log $(LOGS)/3_floorplan.log \
	  --inputs $(BUILD)/2_scan.odb flow/scripts/floorplan.tcl flow/scripts/check_macros.tcl $(TECH)/m7_bands.tcl $(SETTINGS)/floorplan.tcl $(SDC_ALL) $(COMMON) \
	  --outputs $(BUILD)/3_floorplan.odb -- $(OPENROAD_RUN) flow/scripts/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn --log $(LOGS)/4_pdn.log \
	  --inputs $(BUILD)/3_floorplan.odb flow/scripts/pdn.tcl $(SETTINGS)/pdn.tcl $(TECH)/rc.tcl $(COMMON) \
	  --outputs $(BUILD)/4_pdn.odb -- $(OPENROAD_RUN) flow/scripts/pdn.tcl

# CI sets CI_PLACEMENT for a cheaper global placement, so it is an input here
global: pdn
	$(PYTHON) flow/scripts/stage.py --stamps $(STAMPS) --env THREADS,VT_ORDER,CI_PLACEMENT --name global --log $(LOGS)/5_1_global.log \
	  --inputs $(BUILD)/4_pdn.odb flow/scripts/global_place.tcl flow/scripts/scan_chains.tcl flow/scripts/check_macros.tcl flow/scripts/gate_latency.tcl \
	    $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl $(TECH)/rc.tcl $(TECH)/route_layers.tcl $(SDC_ALL) $(COMMON) \
	  --outputs $(BUILD)/5_1_global.odb -- $(OPENROAD_RUN) flow/scripts/global_place.tcl

place: global
	$(STAGE) place --log $(LOGS)/5_place.log \
	  --inputs $(BUILD)/5_1_global.odb flow/scripts/place.tcl flow/scripts/report.tcl flow/scripts/gate_latency.tcl \
	    $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl $(TECH)/rc.tcl $(SDC_ALL) $(COMMON) \
	  --outputs $(BUILD)/5_place.odb -- $(OPENROAD_RUN) flow/scripts/place.tcl

cts: place
	$(STAGE) cts --log $(LOGS)/6_cts.log \
	  --inputs $(BUILD)/5_place.odb flow/scripts/cts.tcl flow/scripts/cts_trunk.tcl flow/scripts/report.tcl \
	    flow/scripts/scan_chains.tcl flow/scripts/port_registers.tcl flow/scripts/chain_ends.tcl $(SETTINGS)/eco.tcl \
	    $(SETTINGS)/cts.tcl $(TECH)/rc.tcl $(SDC_ALL) $(COMMON) \
	  --outputs $(BUILD)/6_cts.odb -- $(OPENROAD_RUN) flow/scripts/cts.tcl

route: cts
	$(STAGE) route --log $(LOGS)/7_route.log \
	  --inputs $(BUILD)/6_cts.odb flow/scripts/route.tcl flow/scripts/report.tcl flow/scripts/route_parasitics.tcl flow/scripts/route_parasitics.py $(SETTINGS)/m7_cap_map.tcl \
	    $(SETTINGS)/route.tcl $(TECH)/rc.tcl $(TECH)/via_rc.tcl $(TECH)/route_layers.tcl $(SDC_ALL) $(COMMON) \
	  --outputs $(BUILD)/7_route.odb -- $(OPENROAD_RUN) flow/scripts/route.tcl

# ECO round on the routed database, with any edits in flow/eco/changes.tcl
eco: route
	$(STAGE) eco --log $(LOGS)/7_2_eco.log \
	  --inputs $(BUILD)/7_route.odb flow/scripts/eco.tcl flow/scripts/report.tcl flow/scripts/clock_slew.tcl flow/scripts/port_registers.tcl \
	    $(wildcard flow/eco/changes.tcl) $(SETTINGS)/eco.tcl $(SETTINGS)/eco_port_skew.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/route.tcl \
	    $(TECH)/rc.tcl $(TECH)/via_rc.tcl $(TECH)/route_layers.tcl $(SDC_ALL) $(COMMON) \
	  --outputs $(BUILD)/7_2_eco_swaps.tcl -- $(OPENROAD_RUN) flow/scripts/eco.tcl

# ECO round with new cells, whose nets alone are routed again. Not in the
# chain to GDS: its detailed route stops with DRT-1231 on an untouched scan
# enable pin near the changed cells, also with every other cell locked in
# legalisation (runs/route.rst).
eco_route: eco
	$(STAGE) eco_route --log $(LOGS)/7_3_eco_route.log \
	  --inputs $(BUILD)/7_route.odb $(BUILD)/7_2_eco_swaps.tcl $(BUILD)/7_2_eco_start.spef flow/scripts/eco_route.tcl \
	    flow/scripts/report.tcl $(SETTINGS)/eco_route.tcl $(SETTINGS)/route.tcl \
	    $(TECH)/rc.tcl $(TECH)/via_rc.tcl $(TECH)/route_layers.tcl $(SDC_ALL) $(COMMON) \
	  --outputs $(BUILD)/7_3_eco_route.odb -- $(OPENROAD_RUN) flow/scripts/eco_route.tcl

# The stage stops when a clock pin is over the flow's slew target at TT
final: eco
	$(STAGE) final --log $(LOGS)/8_final.log \
	  --inputs $(BUILD)/7_route.odb $(BUILD)/7_2_eco_swaps.tcl flow/scripts/final.tcl flow/scripts/report.tcl \
	    flow/scripts/clock_slew.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/route.tcl $(TECH)/rc.tcl $(TECH)/via_rc.tcl $(SDC_ALL) $(COMMON) \
	  --outputs $(BUILD)/8_final.odb $(BUILD)/8_final.def $(BUILD)/8_final.v $(BUILD)/8_final.spef \
	  -- sh -c '$(OPENROAD_RUN) flow/scripts/final.tcl && $(MAKE) --no-print-directory check-clock-slew CHECK_DB=$(BUILD)/8_final.odb'

# Clock pin slew at TT on a database and its extraction, in both modes
CHECK_DB ?= $(BUILD)/8_final.odb
CHECK_SPEF ?= $(basename $(CHECK_DB)).spef
.PHONY: check-clock-slew
check-clock-slew:
	@status=0; for sdc in $(abspath $(SDC_FUNC) $(SDC_SHIFT)); do \
	  CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SPEF=$(abspath $(CHECK_SPEF)) CHECK_SDC=$$sdc \
	    timeout 900 $(OPENROAD_RUN) flow/scripts/clock_slew.tcl || status=1; \
	done; exit $$status

gds: final
	$(STAGE) gds --log $(LOGS)/9_gds.log \
	  --inputs $(BUILD)/8_final.def flow/scripts/stream_gds.py $(TECH)/tech.tcl \
	  --outputs $(BUILD)/8_final.gds \
	  -- klayout -zz -rd tech_file=$(LAYER_MAP) -rd def_file=$(BUILD)/8_final.def \
	    -rd out_file=$(BUILD)/8_final.gds -rd top=fsync -rd "lef_files=$(STREAM_LEFS)" \
	    -rd "gds_files=$(STREAM_GDS)" -r flow/scripts/stream_gds.py


# Layout picture of the latest checkpoint
PICTURE_DB ?= $(lastword $(wildcard $(BUILD)/5_place.odb $(BUILD)/6_cts.odb $(BUILD)/8_final.odb))
picture:
	$(OPENROAD) -exit -no_init -threads 1 -python flow/scripts/picture_boxes.py -- $(PICTURE_DB) $(BUILD)/reports/picture.boxes
	klayout -zz -rd boxes_file=$(BUILD)/reports/picture.boxes -rd png_file=$(BUILD)/reports/fsync.png \
	  -r flow/scripts/picture.py

# Routed views for the records: a picture of the GDS, and the routed track
# use per tile and layer from the final DEF
.PHONY: routed-picture routing-map
PICTURE_WIDTH ?= 1800
routed-picture:
	klayout -zz -rd gds_file=$(BUILD)/8_final.gds -rd png_file=$(BUILD)/reports/fsync_routed_$(PICTURE_WIDTH).png \
	  -rd width=$(PICTURE_WIDTH) -r flow/scripts/gds_picture.py
routing-map:
	$(PYTHON) scripts/maps/routing_map.py $(BUILD)/8_final.def $(BUILD)/reports/routing_map.png \
	  $(BUILD)/reports/routing_map.txt

# Static drop map from the node voltages of the last whole sign-off run
SIGNOFF_IR ?= build/signoff/fsync/ir
.PHONY: drop-map
drop-map:
	$(PYTHON) scripts/maps/drop_map.py $(BUILD)/reports/drop_map.png $(BUILD)/reports/drop_map.txt \
	  VDD=$(SIGNOFF_IR)/VDD.voltage.csv VSS=$(SIGNOFF_IR)/VSS.voltage.csv --supply 0.7

# Floorplan and scan targets on the latest placed database
CHECKED_DB ?= $(firstword $(wildcard $(BUILD)/5_place.odb) $(BUILD)/5_1_global.odb)
check-floorplan:
	$(OPENROAD) -exit -no_init -threads 1 -python scripts/check_floorplan.py -- $(CHECKED_DB)

# The same check after damaging the database in memory (DAMAGE = macro, band,
# scan or die), which must fail
DAMAGE ?= macro
check-floorplan-bad:
	$(OPENROAD) -exit -no_init -threads 1 -python scripts/check_floorplan.py -- $(CHECKED_DB) --damage $(DAMAGE)

# CI: the flow through global placement and the floorplan check
ci: global
	$(MAKE) check-floorplan CHECKED_DB=$(BUILD)/5_1_global.odb

clean:
	rm -rf $(BUILD) $(TECH)

# The long-outage case on its own: its 4.2 million clocks are beyond the bench
# runs' time budget. The cell models are those of the four-state check.
BENCH_LONG := $(BUILD)/bench_outage
.PHONY: bench-outage
bench-outage:
	rm -rf $(BENCH_LONG) && mkdir -p $(BENCH_LONG)
	verilator --binary --timing -j $(THREADS) --top-module fsync_tb -Wno-fatal -Wno-lint -Wno-style --assert \
	  --Mdir $(BENCH_LONG)/obj scripts/checks/xprop_cells.v sim/fakeram7_256x32.sv $(RTL_FILES) tb/fsync_tb.sv \
	  > $(BENCH_LONG)/build.log 2>&1 || { tail -20 $(BENCH_LONG)/build.log; exit 1; }
	status=0; $(BENCH_LONG)/obj/Vfsync_tb +test=outage +period_ns=1.0 > $(BENCH_LONG)/run.log 2>&1 || status=$$?; \
	  grep -v '^- ' $(BENCH_LONG)/run.log | tail -4; \
	  test $$status -eq 0 && ! grep -q 'BENCH FAIL\|ERROR\|%Error' $(BENCH_LONG)/run.log \
	  && test "$$(grep -v '^- ' $(BENCH_LONG)/run.log | tail -1)" = "BENCH PASS"

# Formal proofs that two surviving mutants cannot reach an output
.PHONY: check-mutant-proofs
check-mutant-proofs:
	python3 -B tests/formal/run.py --out $(BUILD)/formal

# Our own checks of the targets that the sign-off command does not measure
include scripts/checks/checks.mk

# Hand-off views of the final database, and their read-back
include flow/views.mk

.PHONY: signoff

# Everything to GDS, then the sign-off command, our own checks, the long-outage
# bench case and the hand-off views; each runs even when an earlier one fails.
# RECORD=1 writes the run's figures to runs/signoff.csv.
signoff: gds
	@status=0; \
	signoff run signoff/fsync.toml -j $(THREADS) $(if $(RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory bench-outage || status=1; \
	$(MAKE) --no-print-directory views check-views || status=1; \
	exit $$status
