# Hand-off views of the final database, included from the Makefile

VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_DB := $(BUILD)/8_final.odb
VIEW_SPEF := $(BUILD)/8_final.spef
VIEW_MODES := func shift
VIEW_CORNERS ?= ss ff tt
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),views-$(mode)-$(corner)))
STA ?= sta

.PHONY: views views-lef $(addprefix views-sdc-,$(VIEW_MODES)) $(VIEW_MODELS) check-views check-views-bad

views: $(VIEWS)/fsync.gds $(VIEWS)/fsync.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fsync_$(corner).spef) \
  views-lef $(VIEW_MODELS)

# Layout, netlist and parasitics as the final stage wrote them
$(VIEWS)/fsync.gds: $(BUILD)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/fsync.v: $(BUILD)/8_final.v
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner gets the same parasitics.
$(VIEWS)/fsync_%.spef: $(VIEW_SPEF)
	@mkdir -p $(@D)
	cp $< $@

views-lef:
	@mkdir -p $(VIEWS)
	$(STAGE) views-lef --log $(LOGS)/10_views_lef.log --inputs $(VIEW_DB) flow/scripts/views_lef.py \
	  --outputs $(VIEWS)/fsync.lef \
	  -- $(OPENROAD) -exit -no_init -threads 1 -python flow/scripts/views_lef.py -- $(VIEW_DB) $(VIEWS)/fsync.lef

$(addprefix views-sdc-,$(VIEW_MODES)): views-sdc-%:
	$(STAGE) views-sdc-$* --log $(LOGS)/10_views_sdc_$*.log \
	  --inputs $(VIEW_DB) $(VIEW_SPEF) flow/scripts/views_sdc.tcl $(SDC_ALL) $(TECH)/tech.tcl \
	  --outputs $(VIEWS)/fsync_$*.sdc $(BUILD)/reports/views_$*_timing.txt \
	  -- env VIEW_MODE=$* "VIEW_CORNERS=$(VIEW_CORNERS)" SDC_FILE=$(abspath constraints/fsync_$*.sdc) \
	    $(OPENROAD_RUN) flow/scripts/views_sdc.tcl

# Timing models, each corner in a session of its own
define view_model
views-$(1)-$(2): views-sdc-$(1)
	$$(STAGE) views-flat-$(1)-$(2) --log $$(LOGS)/10_views_$(1)_$(2).log \
	  --inputs $$(VIEW_DB) $$(VIEW_SPEF) $$(VIEWS)/fsync_$(1).sdc flow/scripts/views_model.tcl \
	    flow/scripts/views_ports.tcl $$(TECH)/tech.tcl \
	  --outputs $$(VIEW_WORK)/$(1)_$(2)/raw.lib $$(VIEW_WORK)/$(1)_$(2)/flat_ports.txt \
	  -- env VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(OPENROAD_RUN) flow/scripts/views_model.tcl
	$$(STAGE) views-raw-$(1)-$(2) --log $$(LOGS)/10_views_$(1)_$(2)_raw.log \
	  --inputs $$(addprefix $$(VIEW_WORK)/$(1)_$(2)/,raw.lib wrapper.v model.sdc) \
	    flow/scripts/views_wrapper.tcl flow/scripts/views_ports.tcl \
	  --outputs $$(VIEW_WORK)/$(1)_$(2)/model_ports.txt \
	  -- env VIEW_WORK=$$(abspath $$(VIEW_WORK)/$(1)_$(2)) $$(STA) -no_init -exit -threads 1 flow/scripts/views_wrapper.tcl
	$$(STAGE) views-lib-$(1)-$(2) --log $$(LOGS)/10_views_$(1)_$(2)_fit.log \
	  --inputs $$(addprefix $$(VIEW_WORK)/$(1)_$(2)/,raw.lib flat_ports.txt model_ports.txt flat.sdc) \
	    flow/scripts/views_model.py \
	  --outputs $$(VIEWS)/fsync_$(1)_$(2)_max.lib $$(VIEWS)/fsync_$(1)_$(2)_min.lib \
	  -- $$(PYTHON) flow/scripts/views_model.py $$(VIEW_WORK)/$(1)_$(2) \
	    $$(VIEWS)/fsync_$(1)_$(2)_max.lib $$(VIEWS)/fsync_$(1)_$(2)_min.lib --report $$(BUILD)/reports/views_$(1)_$(2)_fit.txt
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# Read-back of every view, and the same on damaged copies, which must fail
check-views: views
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_views.py --build $(BUILD) --corners "$(VIEW_CORNERS)"

check-views-bad: views
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_views.py --build $(BUILD) --corners "$(VIEW_CORNERS)" --self-test
