FARROW_TAPS ?= 3
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
BUILD ?= build
SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
SDC := constraints/isdbt_sync.sdc
CONFIG := signoff/isdbt_sync.toml
FLOW_COMMON := flow/common.tcl flow/settings.tcl
# Every openroad stage runs with this many threads, so that runs repeat.
THREADS ?= 8
export THREADS
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv
SIGNOFF_ARGS ?=
comma := ,
YOSYS_VERSION := $(subst $(comma),,$(shell yosys -V))
OPENROAD_VERSION := $(shell openroad -version) threads=$(THREADS)
export PNR_DIR := $(PNR)
export SDC_FILE := $(SDC)

.PHONY: synth floorplan global_place place cts global_route route final gds views views_check views_check_damaged signoff own_checks congestion check check_damaged early ci clean FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH)/isdbt_sync.v
floorplan: $(PNR)/3_pdn.odb
global_place: $(PNR)/4_global_place.odb
place: $(PNR)/5_place.odb $(PNR)/5_place.png
cts: $(PNR)/6_cts.odb
global_route: $(PNR)/7_global_route.odb
route: $(PNR)/7_route_idle.odb
final: $(PNR)/8_final.odb $(PNR)/8_final.png
gds: $(PNR)/8_final.gds

# A stage runs again when the content of its inputs changes: each stage keeps
# the hashes of its inputs in a stamp file, whose date moves only when they do.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# synthesis
$(SYNTH)/inputs.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/settings.tcl,FARROW_TAPS=$(FARROW_TAPS) $(YOSYS_VERSION))

$(SYNTH)/isdbt_sync.v: $(SYNTH)/inputs.stamp
	SYNTH_DIR=$(SYNTH) RTL_FILES="$(RTL_FILES)" FARROW_TAPS=$(FARROW_TAPS) \
	    yosys -c flow/synth.tcl > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@cat $(SYNTH)/reports/unit_cells.txt

# floorplan and power grid
$(PNR)/2_floorplan.stamp: $(SYNTH)/isdbt_sync.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_COMMON),$(OPENROAD_VERSION))

$(PNR)/2_floorplan.odb: $(PNR)/2_floorplan.stamp
	NETLIST=$(SYNTH)/isdbt_sync.v $(OPENROAD) flow/floorplan.tcl > $(PNR)/2_floorplan.log 2>&1 \
	    || { tail -20 $(PNR)/2_floorplan.log; exit 1; }

$(PNR)/3_pdn.stamp: $(PNR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON),$(OPENROAD_VERSION))

$(PNR)/3_pdn.odb: $(PNR)/3_pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(PNR)/3_pdn.log 2>&1 || { tail -20 $(PNR)/3_pdn.log; exit 1; }

# placement
$(PNR)/4_global_place.stamp: $(PNR)/3_pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/4_global_place.odb: $(PNR)/4_global_place.stamp
	$(OPENROAD) flow/global_place.tcl > $(PNR)/4_global_place.log 2>&1 \
	    || { tail -20 $(PNR)/4_global_place.log; exit 1; }

$(PNR)/5_place.stamp: $(PNR)/4_global_place.odb FORCE
	$(call stamp,$< flow/place.tcl flow/row_refine.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/5_place.odb: $(PNR)/5_place.stamp
	$(OPENROAD) flow/place.tcl > $(PNR)/5_place.log 2>&1 || { tail -20 $(PNR)/5_place.log; exit 1; }

$(PNR)/5_place.png: $(PNR)/5_place.odb flow/image.tcl flow/image.py
	STAGE=5_place $(OPENROAD) flow/image.tcl > $(PNR)/5_place_image.log 2>&1 \
	    || { tail -20 $(PNR)/5_place_image.log; exit 1; }
	DEF=$(PNR)/5_place.def PNG=$@ klayout -zz -r flow/image.py >> $(PNR)/5_place_image.log 2>&1 \
	    || { tail -20 $(PNR)/5_place_image.log; exit 1; }

# clock tree
$(PNR)/6_cts.stamp: $(PNR)/5_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/row_refine.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/6_cts.odb: $(PNR)/6_cts.stamp
	$(OPENROAD) flow/cts.tcl > $(PNR)/6_cts.log 2>&1 || { tail -20 $(PNR)/6_cts.log; exit 1; }

# routing
$(PNR)/7_global_route.stamp: $(PNR)/6_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/diodes.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/7_global_route.odb: $(PNR)/7_global_route.stamp
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/global_route.tcl > $(PNR)/7_global_route.log 2>&1 \
	    || { tail -20 $(PNR)/7_global_route.log; exit 1; }

$(PNR)/7_route.stamp: $(PNR)/7_global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/7_route.odb: $(PNR)/7_route.stamp
	$(OPENROAD) flow/detail_route.tcl > $(PNR)/7_route.log 2>&1 || { tail -20 $(PNR)/7_route.log; exit 1; }

$(PNR)/7_route_eco.stamp: $(PNR)/7_route.odb FORCE
	$(call stamp,$< flow/route_extract.tcl flow/route_eco.tcl flow/diodes.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/7_route_eco.odb: $(PNR)/7_route_eco.stamp
	EXTRACT_STAGE=7_route $(OPENROAD) flow/route_extract.tcl > $(PNR)/7_route_extract.log 2>&1 \
	    || { tail -20 $(PNR)/7_route_extract.log; exit 1; }
	ECO_FROM=7_route ECO_TO=7_route_eco $(OPENROAD) flow/route_eco.tcl > $(PNR)/7_route_eco.log 2>&1 \
	    || { tail -20 $(PNR)/7_route_eco.log; exit 1; }

# a second repair on the extraction of the first one's routes
$(PNR)/7_route_fix.stamp: $(PNR)/7_route_eco.odb FORCE
	$(call stamp,$< flow/route_extract.tcl flow/route_eco.tcl flow/diodes.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/7_route_fix.odb: $(PNR)/7_route_fix.stamp
	EXTRACT_STAGE=7_route_eco $(OPENROAD) flow/route_extract.tcl > $(PNR)/7_route_eco_extract.log 2>&1 \
	    || { tail -20 $(PNR)/7_route_eco_extract.log; exit 1; }
	ECO_FROM=7_route_eco ECO_TO=7_route_fix $(OPENROAD) flow/route_eco.tcl > $(PNR)/7_route_fix.log 2>&1 \
	    || { tail -20 $(PNR)/7_route_fix.log; exit 1; }

# clock pins that the repaired routes leave slow
$(PNR)/7_route_clock.stamp: $(PNR)/7_route_fix.odb FORCE
	$(call stamp,$< flow/route_extract.tcl flow/route_clock.tcl flow/diodes.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/7_route_clock.odb: $(PNR)/7_route_clock.stamp
	EXTRACT_STAGE=7_route_fix $(OPENROAD) flow/route_extract.tcl > $(PNR)/7_route_fix_extract.log 2>&1 \
	    || { tail -20 $(PNR)/7_route_fix_extract.log; exit 1; }
	$(OPENROAD) flow/route_clock.tcl > $(PNR)/7_route_clock.log 2>&1 || { tail -20 $(PNR)/7_route_clock.log; exit 1; }

# A third repair on the extraction of the clock stage's routes: a group
# buffer of the clock stage clocks its loads later, which can take hold
# from their short paths.
$(PNR)/7_route_clock_fix.stamp: $(PNR)/7_route_clock.odb FORCE
	$(call stamp,$< flow/route_extract.tcl flow/route_eco.tcl flow/diodes.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/7_route_clock_fix.odb: $(PNR)/7_route_clock_fix.stamp
	EXTRACT_STAGE=7_route_clock $(OPENROAD) flow/route_extract.tcl > $(PNR)/7_route_clock_extract.log 2>&1 \
	    || { tail -20 $(PNR)/7_route_clock_extract.log; exit 1; }
	ECO_FROM=7_route_clock ECO_TO=7_route_clock_fix $(OPENROAD) flow/route_eco.tcl > $(PNR)/7_route_clock_fix.log 2>&1 \
	    || { tail -20 $(PNR)/7_route_clock_fix.log; exit 1; }

# drivers that the third round's routes leave over a slew or capacitance
# limit, on the extraction of those routes
$(PNR)/7_route_drv.stamp: $(PNR)/7_route_clock_fix.odb FORCE
	$(call stamp,$< flow/route_extract.tcl flow/route_drv.tcl flow/diodes.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/7_route_drv.odb: $(PNR)/7_route_drv.stamp
	EXTRACT_STAGE=7_route_clock_fix $(OPENROAD) flow/route_extract.tcl > $(PNR)/7_route_clock_fix_extract.log 2>&1 \
	    || { tail -20 $(PNR)/7_route_clock_fix_extract.log; exit 1; }
	$(OPENROAD) flow/route_drv.tcl > $(PNR)/7_route_drv.log 2>&1 || { tail -20 $(PNR)/7_route_drv.log; exit 1; }

# smaller buffers on the ungated clock nets, on the extraction of the drive
# stage's routes
$(PNR)/7_route_idle.stamp: $(PNR)/7_route_drv.odb FORCE
	$(call stamp,$< flow/route_extract.tcl flow/route_idle.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/7_route_idle.odb: $(PNR)/7_route_idle.stamp
	EXTRACT_STAGE=7_route_drv $(OPENROAD) flow/route_extract.tcl > $(PNR)/7_route_drv_extract.log 2>&1 \
	    || { tail -20 $(PNR)/7_route_drv_extract.log; exit 1; }
	$(OPENROAD) flow/route_idle.tcl > $(PNR)/7_route_idle.log 2>&1 || { tail -20 $(PNR)/7_route_idle.log; exit 1; }

# final database, extracted timing and GDS
$(PNR)/8_final.stamp: $(PNR)/7_route_idle.odb FORCE
	$(call stamp,$< flow/final.tcl $(FLOW_COMMON) $(SDC),$(OPENROAD_VERSION))

$(PNR)/8_final.odb: $(PNR)/8_final.stamp
	$(OPENROAD) flow/final.tcl > $(PNR)/8_final.log 2>&1 || { tail -20 $(PNR)/8_final.log; exit 1; }
	@grep -E "^(Design area|worst slack|tns)" $(PNR)/reports/8_final.rpt

$(PNR)/8_final.gds: $(PNR)/8_final.odb flow/gds.py
	TOP=isdbt_sync DEF=$(PNR)/8_final.def GDS=$@ klayout -zz -r flow/gds.py > $(PNR)/8_final_gds.log 2>&1 \
	    || { tail -20 $(PNR)/8_final_gds.log; exit 1; }

$(PNR)/8_final.png: $(PNR)/8_final.odb flow/image.py
	DEF=$(PNR)/8_final.def PNG=$@ klayout -zz -r flow/image.py > $(PNR)/8_final_image.log 2>&1 \
	    || { tail -20 $(PNR)/8_final_image.log; exit 1; }

# hand-off views
VIEWS := $(BUILD)/views
VIEW_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(VIEWS)/isdbt_sync_$(corner).lib)
VIEW_FILES := $(VIEWS)/isdbt_sync.gds $(VIEWS)/isdbt_sync.lef $(VIEWS)/isdbt_sync.v $(VIEWS)/isdbt_sync_power.v \
    $(VIEW_LIBS) $(VIEWS)/isdbt_sync_slow.spef $(VIEWS)/isdbt_sync_typ.spef $(VIEWS)/isdbt_sync_fast.spef \
    $(VIEWS)/isdbt_sync_func.sdc $(VIEWS)/isdbt_sync_shift.sdc
GENERATED := generated by make views from pnr/8_final.odb

views: $(VIEW_FILES)

$(VIEWS)/isdbt_sync.gds: $(PNR)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/isdbt_sync.lef $(VIEWS)/isdbt_sync.v $(VIEWS)/isdbt_sync_power.v &: $(PNR)/8_final.odb flow/views.tcl
	VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl > $(PNR)/views.log 2>&1 || { tail -20 $(PNR)/views.log; exit 1; }
	sed -i '1i # $(GENERATED)' $(VIEWS)/isdbt_sync.lef

# Each corner's model is written in a session of its own.
$(VIEW_LIBS): $(VIEWS)/isdbt_sync_%.lib: $(PNR)/8_final.odb flow/views_timing.tcl $(SDC)
	VIEWS_DIR=$(VIEWS) VIEW_CORNER=$(firstword $(subst _, ,$*)) $(OPENROAD) flow/views_timing.tcl > $(PNR)/views_$*.log 2>&1 \
	    || { tail -20 $(PNR)/views_$*.log; exit 1; }
	sed -i '1i /* $(GENERATED) */' $@

# The final stage writes the corner SPEFs beside its database.
$(VIEWS)/isdbt_sync_typ.spef: $(PNR)/8_final.odb
	@mkdir -p $(@D)
	cp $(PNR)/8_final.spef $@

$(VIEWS)/isdbt_sync_slow.spef $(VIEWS)/isdbt_sync_fast.spef: $(VIEWS)/isdbt_sync_%.spef: $(PNR)/8_final.odb
	@mkdir -p $(@D)
	cp $(PNR)/8_final_$*.spef $@

$(VIEWS)/isdbt_sync_%.sdc: $(PNR)/8_final.odb flow/views_constraints.tcl $(SDC)
	VIEWS_DIR=$(VIEWS) SIGNOFF_MODE=$* $(OPENROAD) flow/views_constraints.tcl > $(PNR)/views_$*.log 2>&1 \
	    || { tail -20 $(PNR)/views_$*.log; exit 1; }

$(PNR)/5_place_global_route.log: $(PNR)/5_place.odb flow/congestion.tcl
	$(OPENROAD) flow/congestion.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -A14 "Final congestion report" $@ || grep -A14 "congestion report" $@

congestion: $(PNR)/5_place_global_route.log

# checks
check: $(PNR)/5_place.odb
	STAGE=5_place $(OPENROAD) scripts/check_floorplan.tcl

check_damaged: $(PNR)/4_global_place.odb
	$(OPENROAD) scripts/damage_floorplan.tcl > $(PNR)/damage.log 2>&1 || { tail -20 $(PNR)/damage.log; exit 1; }
	@if STAGE=damaged $(OPENROAD) scripts/check_floorplan.tcl > $(PNR)/check_damaged.log 2>&1; then \
	    cat $(PNR)/check_damaged.log; echo "check_floorplan passed a damaged database"; exit 1; \
	fi
	@grep "^FAIL" $(PNR)/check_damaged.log
	@for item in macro orientation keepout pins supply layers scan; do \
	    grep -q "^FAIL $$item " $(PNR)/check_damaged.log || { echo "check_floorplan missed the damage to $$item"; exit 1; }; \
	done
	@echo "check_floorplan failed the damaged database on every damaged item"

views_check: views
	scripts/views/check_views.sh $(VIEWS) $(CHECKS)/views

# Three damages in a linked copy: a file removed, a model cut short and a pin
# taken from the abstract. Each damaged file is removed before it is written,
# so that the built view behind the link stays whole.
DAMAGED := $(BUILD)/views_damaged
views_check_damaged: views
	rm -rf $(DAMAGED)
	cp -al $(VIEWS) $(DAMAGED)
	rm $(DAMAGED)/isdbt_sync_shift.sdc $(DAMAGED)/isdbt_sync_fast_1p32V_m40C.lib $(DAMAGED)/isdbt_sync.lef
	head -c 20000 $(VIEWS)/isdbt_sync_fast_1p32V_m40C.lib > $(DAMAGED)/isdbt_sync_fast_1p32V_m40C.lib
	sed '/^  PIN tuner_valid$$/,/^  END tuner_valid$$/d' $(VIEWS)/isdbt_sync.lef > $(DAMAGED)/isdbt_sync.lef
	@mkdir -p $(CHECKS)
	@if scripts/views/check_views.sh $(DAMAGED) $(CHECKS)/views_damaged > $(CHECKS)/views_damaged.log 2>&1; then \
	    cat $(CHECKS)/views_damaged.log; echo "check_views passed damaged views"; exit 1; \
	fi
	@grep "^FAIL" $(CHECKS)/views_damaged.log
	@grep -q "^FAIL isdbt_sync_shift.sdc missing" $(CHECKS)/views_damaged.log \
	    || { echo "check_views missed the missing shift SDC"; exit 1; }
	@grep -q "^FAIL .*isdbt_sync_fast_1p32V_m40C" $(CHECKS)/views_damaged.log \
	    || { echo "check_views missed the truncated fast model"; exit 1; }
	@grep -q "^FAIL lef lacks the ports {tuner_valid}" $(CHECKS)/views_damaged.log \
	    || { echo "check_views missed the pin taken from the abstract"; exit 1; }
	@echo "check_views failed the damaged views on every damage"

early: $(PNR)/4_global_place.odb
	signoff run $(CONFIG) --early $(PNR)/4_global_place.odb

# The whole sign-off takes hours. Every miss stands in signoff/pending. The
# own checks run whatever the command's verdict, and either failing fails.
signoff: $(SYNTH)/isdbt_sync.v $(PNR)/8_final.gds views
	status=0; \
	signoff run $(CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) own_checks || status=1; \
	exit $$status

# own checks of the final database and routed netlist
CHECKS := $(BUILD)/checks
own_checks: $(PNR)/8_final.odb $(PNR)/8_final.gds
	status=0; \
	$(MAKE) -f scripts/antenna/antenna.mk antenna_check CHECKS_DIR=$(CHECKS) PYTHON=/usr/bin/python3 \
	    ANTENNA_GDS=$(PNR)/8_final.gds ANTENNA_DB=$(PNR)/8_final.odb || status=1; \
	STAGE=8_final $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) -f scripts/scan/scan.mk scan_check capture_check CHECKS_DIR=$(CHECKS) \
	    SCAN_DB=$(PNR)/8_final.odb SCAN_REPORT=$(PNR)/reports/scan_chains.txt || status=1; \
	$(MAKE) -f scripts/gating/gating.mk gating_check CHECKS_DIR=$(CHECKS) GATING_NETLIST=$(PNR)/8_final.v || status=1; \
	$(MAKE) -f scripts/enables/enables.mk cones_check CHECKS_DIR=$(CHECKS) CONES_NETLIST=$(PNR)/8_final.v || status=1; \
	$(MAKE) -f scripts/reset/reset.mk reset_check CHECKS_DIR=$(CHECKS) || status=1; \
	$(MAKE) -f scripts/macro_enable/macro_enable.mk macro_enable_check CHECKS_DIR=$(CHECKS) || status=1; \
	$(MAKE) -f scripts/power/power.mk power_check CHECKS_DIR=$(CHECKS) \
	    POWER_NETLIST=$(PNR)/8_final.v POWER_SPEF=$(PNR)/8_final.spef POWER_OUT=$(CHECKS)/power/routed || status=1; \
	$(MAKE) views_check || status=1; \
	exit $$status

ci: $(PNR)/4_global_place.odb
	$(MAKE) early
	STAGE=4_global_place $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) check_damaged

clean:
	rm -rf $(SYNTH) $(PNR)

# the test command: function checks of the RTL and bench, generated cases,
# the flow through global placement with its checks, and the quick own checks
FUNCTION_JOBS ?= 12

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(BUILD)/signoff/function

cases_check:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	/usr/bin/python3 model/isdbt_model.py cases $(BUILD)/cases
	diff -r -x README.rst -x 'own_*' $(BUILD)/cases tests/cases
	@echo "tests/cases equal their generator's output"

# the own checks use the system Python, which needs no HOME
test: cases_check function ci
	$(MAKE) -f scripts/reset/reset.mk reset_check reset_check_bad PYTHON=/usr/bin/python3
	$(MAKE) -f scripts/antenna/antenna.mk antenna_check_bad PYTHON=/usr/bin/python3
	$(MAKE) -f scripts/gating/gating.mk gating_check gating_check_bad PYTHON=/usr/bin/python3 GATING_NETLIST=$(SYNTH)/isdbt_sync.v
	$(MAKE) -f scripts/enables/enables.mk enables_check enables_check_bad cones_check cones_check_bad \
	    PYTHON=/usr/bin/python3 CONES_NETLIST=$(SYNTH)/isdbt_sync.v

# Each registered root enable is proved equal to its unit's combinational
# form, and no enable flop may have a path from an input port.
ENABLES_JOBS ?= 4

enables: $(SYNTH)/isdbt_sync.v
	$(MAKE) -f scripts/enables/enables.mk enables_check cones_check CHECKS_DIR=$(CHECKS) \
	    CONES_NETLIST=$(SYNTH)/isdbt_sync.v ENABLES_JOBS=$(ENABLES_JOBS) PYTHON=/usr/bin/python3

.PHONY: function cases_check test enables

# Integration tables. Both targets write into doc/ from the final database
# and the routed netlist, and INTEGRATION_RUN names the run that built them.
INTEGRATION_DB ?= $(PNR)/8_final.odb
INTEGRATION_RUN ?=

integration_tables:
	@test -f $(INTEGRATION_DB) || { echo "$(INTEGRATION_DB) is missing, run make final"; exit 1; }
	INTEGRATION_DB=$(INTEGRATION_DB) INTEGRATION_RUN="$(INTEGRATION_RUN)" INTEGRATION_RST=doc/integration_pins.rst \
	    INTEGRATION_HASH=$$(sha256sum $(INTEGRATION_DB) | cut -c1-12) $(OPENROAD) scripts/integration/pin_tables.tcl
	INTEGRATION_DB=$(INTEGRATION_DB) INTEGRATION_RUN="$(INTEGRATION_RUN)" INTEGRATION_SLACK_RST=doc/integration_slack.rst \
	    INTEGRATION_HASH=$$(sha256sum $(INTEGRATION_DB) | cut -c1-12) $(OPENROAD) scripts/integration/port_slack.tcl

power_summary:
	@test -f $(PNR)/8_final.v -a -f $(PNR)/8_final.spef || { echo "the routed netlist or its SPEF is missing, run make final"; exit 1; }
	$(MAKE) -f scripts/power/power.mk power_check CHECKS_DIR=$(CHECKS) POWER_NETLIST=$(PNR)/8_final.v \
	    POWER_SPEF=$(PNR)/8_final.spef POWER_OUT=$(CHECKS)/power/routed \
	    POWER_SUMMARY=doc/power_summary.rst POWER_RUN="$(INTEGRATION_RUN)"

.PHONY: integration_tables power_summary
