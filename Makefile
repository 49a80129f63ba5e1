# ------------------------------------------------------------------------------
# Makefile    Flow and sign-off targets of dibba_fce
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    := /tmp

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

BUILD        := build/dibba_fce
VIEWS        := build/views
STAMPS       := $(BUILD)/stamps
LOGS         := $(BUILD)/logs
REPORTS      := $(BUILD)/reports
ORFS_RESULTS := build/orfs/results/sky130hd/dibba_fce/base
ORFS_REPORTS := build/orfs/reports/sky130hd/dibba_fce/base

RTL          := $(sort $(wildcard rtl/*.v))
SRAMS        := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEW_FILES   := $(foreach name,$(SRAMS),$(VIEWS)/$(name).lef $(VIEWS)/$(name)_TT_1p8V_25C.lib)
SIGNOFF_VIEW_FILES := $(foreach name,$(SRAMS),$(VIEWS)/$(name)_TT_1p8V_25C.signoff.lib)

FLOW_COMMON  := flow/settings.tcl flow/libraries.tcl flow/wire_rc.tcl constraints/func.sdc $(VIEW_FILES)

ORFS         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
OPENROAD     := openroad -no_init -exit -threads 8

# Runs one openroad script with its log; $(1) script, $(2) log name
define openroad_stage
	@mkdir -p $(LOGS)
	{ time $(OPENROAD) $(1) ; } 2>&1 | tee $(LOGS)/$(2).log
endef

.PHONY: all views synth floorplan power place scan cts route droute repair fix final gds picture feed-points \
        check-floorplan check-floorplan-broken check-eco-wires early FORCE

all: place

FORCE:

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates
$(STAMPS)/views.sum: FORCE
	@scripts/stamp.sh $@ scripts/make_views.sh

$(STAMPS)/synth.sum: $(VIEW_FILES) FORCE
	@scripts/stamp.sh $@ $(RTL) flow/config.mk constraints/func.sdc $(VIEW_FILES)

$(STAMPS)/floorplan.sum: $(BUILD)/1_synth.v FORCE
	@scripts/stamp.sh $@ flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/1_synth.v

$(STAMPS)/power.sum: $(BUILD)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ flow/power.tcl $(FLOW_COMMON) $(BUILD)/2_floorplan.odb

$(STAMPS)/place.sum: $(BUILD)/2_power.odb FORCE
	@scripts/stamp.sh $@ flow/place.tcl flow/stage.tcl $(FLOW_COMMON) $(BUILD)/2_power.odb

$(STAMPS)/scan.sum: $(BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ flow/scan.tcl flow/stage.tcl $(FLOW_COMMON) $(BUILD)/3_place.odb

$(STAMPS)/cts.sum: $(BUILD)/3_scan.odb FORCE
	@scripts/stamp.sh $@ flow/cts.tcl flow/stage.tcl $(FLOW_COMMON) $(BUILD)/3_scan.odb

$(STAMPS)/route.sum: $(BUILD)/4_cts.odb FORCE
	@scripts/stamp.sh $@ flow/route.tcl flow/stage.tcl $(FLOW_COMMON) $(BUILD)/4_cts.odb

$(STAMPS)/groute_repair.sum: $(BUILD)/5_0_groute.odb FORCE
	@scripts/stamp.sh $@ flow/groute_repair.tcl flow/stage.tcl $(FLOW_COMMON) $(BUILD)/5_0_groute.odb

$(STAMPS)/droute.sum: $(BUILD)/5_1_groute.odb FORCE
	@scripts/stamp.sh $@ flow/droute.tcl flow/round.tcl flow/stage.tcl $(FLOW_COMMON) $(BUILD)/5_1_groute.odb

$(STAMPS)/repair.sum: $(BUILD)/5_route.odb FORCE
	@scripts/stamp.sh $@ flow/repair.tcl flow/round.tcl flow/round_route.tcl flow/extract.tcl flow/stage.tcl $(FLOW_COMMON) $(BUILD)/5_route.odb

$(STAMPS)/fix.sum: $(BUILD)/5_3_repair.odb FORCE
	@scripts/stamp.sh $@ flow/eco_fix.tcl $(ECO_COMMON) $(FLOW_COMMON) $(BUILD)/5_3_repair.odb \
	    $(REPORTS)/5_3_repair_drc.rpt

$(STAMPS)/final.sum: $(BUILD)/5_4_fix.odb FORCE
	@scripts/stamp.sh $@ flow/final.tcl flow/round.tcl flow/extract.tcl flow/stage.tcl $(FLOW_COMMON) $(BUILD)/5_4_fix.odb

$(STAMPS)/gds.sum: $(BUILD)/6_final.def FORCE
	@scripts/stamp.sh $@ scripts/gds_pins.py $(VIEW_FILES) $(BUILD)/6_final.def

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

views: $(VIEW_FILES) $(SIGNOFF_VIEW_FILES)

$(VIEW_FILES) $(SIGNOFF_VIEW_FILES) &: $(STAMPS)/views.sum
	scripts/make_views.sh $(VIEWS)

# ------------------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

# The flow's own Makefile lists 1_2_yosys.v and 1_2_yosys.sdc as two targets
# of one recipe, so under make -j it runs Yosys twice at once, and both write
# mem.json, which then fails to parse. Its goals also run in order only at -j1.
$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	{ time $(ORFS) -j1 clean_synth synth ; } 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/1_synth_stat.txt
	cmp -s $(ORFS_RESULTS)/1_2_yosys.v $@ || cp $(ORFS_RESULTS)/1_2_yosys.v $@
	touch $@

# ------------------------------------------------------------------------------
# Floorplan, power grid and placement (own scripts)
# ------------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call openroad_stage,flow/floorplan.tcl,2_floorplan)

power: $(BUILD)/2_power.odb

$(BUILD)/2_power.odb: $(STAMPS)/power.sum
	$(call openroad_stage,flow/power.tcl,2_power)

place: $(REPORTS)/3_place.rpt

$(BUILD)/3_place.odb: $(STAMPS)/place.sum
	$(call openroad_stage,flow/place.tcl,3_place)

$(REPORTS)/3_place.rpt: $(BUILD)/3_place.odb flow/report.tcl
	@mkdir -p $(REPORTS)
	STAGE_DB=$< $(OPENROAD) flow/report.tcl 2>&1 | tee $@
	grep '^report:' $@

# ------------------------------------------------------------------------------
# Scan, clock tree, routing and final views (own scripts)
# ------------------------------------------------------------------------------

# Each stage's summary lines go to a report of their own
define stage_summary
	grep '^report:' $(LOGS)/$(1).log > $(REPORTS)/$(1).rpt
	cat $(REPORTS)/$(1).rpt
endef

scan: $(BUILD)/3_scan.odb

$(BUILD)/3_scan.odb: $(STAMPS)/scan.sum
	@mkdir -p $(REPORTS)
	$(call openroad_stage,flow/scan.tcl,3_scan)
	$(call stage_summary,3_scan)

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sum
	$(call openroad_stage,flow/cts.tcl,4_cts)
	$(call stage_summary,4_cts)

route: $(BUILD)/5_1_groute.odb

$(BUILD)/5_0_groute.odb: $(STAMPS)/route.sum
	$(call openroad_stage,flow/route.tcl,5_route)
	$(call stage_summary,5_route)

# Timing repair and antennas on the global routes, in a session of its own
$(BUILD)/5_1_groute.odb: $(STAMPS)/groute_repair.sum
	$(call openroad_stage,flow/groute_repair.tcl,5_groute_repair)
	$(call stage_summary,5_groute_repair)

droute: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(STAMPS)/droute.sum
	$(call openroad_stage,flow/droute.tcl,5_droute)
	$(call stage_summary,5_droute)

# Post-route repair on the kit's extraction at every corner, then the
# changed nets routed again

repair: $(BUILD)/5_3_repair.odb

$(BUILD)/5_3_repair.odb: $(STAMPS)/repair.sum
	$(call openroad_stage,flow/repair.tcl,5_3_repair)
	$(call stage_summary,5_3_repair)

# The last misses of the repair round, fixed in place on its routed
# database by the stage that the ECO revision uses, with the base's
# constraints (flow/eco_fix.tcl)

fix: $(BUILD)/5_4_fix.odb

$(BUILD)/5_4_fix.odb: $(STAMPS)/fix.sum
	@mkdir -p $(LOGS) $(REPORTS)
	{ time FIX_REVISION=base ECO_BUILD_DIR=$(BUILD)/fix FIX_INPUT_DB=$(BUILD)/5_3_repair.odb \
	    FIX_OUTPUT_DB=$@ FIX_MARKERS=$(REPORTS)/5_3_repair_drc.rpt \
	    $(OPENROAD) flow/eco_fix.tcl ; } 2>&1 | tee $(LOGS)/5_4_fix.log
	$(call stage_summary,5_4_fix)

final: $(BUILD)/6_final.odb

FINAL_SPEF := $(foreach corner,slow typ fast,$(BUILD)/6_final_$(corner).spef) $(BUILD)/6_final.spef

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(FINAL_SPEF) &: $(STAMPS)/final.sum
	$(call openroad_stage,flow/final.tcl,6_final)
	$(call stage_summary,6_final)

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_LEFS    := $(foreach name,$(SRAMS),$(VIEWS)/$(name).lef)
SRAM_GDS     := $(foreach name,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)
CELL_GDS     := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds

gds: $(BUILD)/6_final.gds

# The technology file finds its LEFs relative to the DEF's folder, so it is
# written there; from elsewhere the stream loses its vias with only a warning
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEFS)
	cp $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(BUILD)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template      $< \
	    --output        $@ \
	    --lef-files     $(BUILD)/klayout_tech.lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
	    --reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(STAMPS)/gds.sum $(BUILD)/klayout.lyt
	{ time klayout -zz \
	    -rd design_name=dibba_fce \
	    -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(CELL_GDS) $(SRAM_GDS)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py ; } 2>&1 | tee $(LOGS)/6_gds.log
	klayout -zz -rd gds=$@ -rd top=dibba_fce -r scripts/gds_pins.py 2>&1 | tee -a $(LOGS)/6_gds.log

picture: $(BUILD)/6_final.png

$(BUILD)/6_final.png: $(BUILD)/6_final.gds scripts/layout_image.py
	klayout -zz -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp -rd png=$@ -r scripts/layout_image.py

# IR feed points for the [power] table of the sign-off configuration
feed-points: $(BUILD)/6_final.odb
	FEED_DB=$< $(OPENROAD) scripts/feed_points.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD)/3_place.odb
	PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.rpt

# The check must fail on a copy whose first sample pin is moved to the north edge
check-floorplan-broken: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/broken
	SOURCE_DB=$< BROKEN_DB=$(BUILD)/broken/3_place.odb PIN=smp_valid $(OPENROAD) scripts/move_pin.tcl
	if PLACED_DB=$(BUILD)/broken/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/broken/check.log 2>&1; then \
	    echo "check-floorplan-broken: the check passed a moved pin"; exit 1; \
	fi
	grep 'FAIL  pins by side' $(BUILD)/broken/check.log
	@echo "check-floorplan-broken: the check failed on the moved pin, as it must"

# The ECO route's wire checks and diode round on a routed database: the
# checks must pass on it as read and fail once wires are taken off
# (scripts/eco_wires_test.tcl). The default is the detailed-route stage's
# first route, written before its diode rounds, which has nets over the
# antenna rule for the diode round to repair.
ECO_TEST_DB ?= $(BUILD)/5_route_first.odb

check-eco-wires: $(BUILD)/5_route.odb
	@mkdir -p $(REPORTS)
	ECO_TEST_DB=$(ECO_TEST_DB) ECO_BUILD_DIR=$(BUILD)/eco_wires_test $(OPENROAD) scripts/eco_wires_test.tcl 2>&1 \
	    | tee $(REPORTS)/eco_wires_test.rpt
	grep -q '^eco_wires_test: all expectations hold' $(REPORTS)/eco_wires_test.rpt

early: $(BUILD)/3_place.odb
	signoff run signoff/dibba_fce.toml --early $<

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci

ci:
	scripts/ci.sh

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, abstract, Liberty, netlists, SPEF and SDC of one revision in
# build/handoff/REVISION, from build/dibba_fce (base) or build/eco (eco)
REVISION ?= base

.PHONY: handoff

handoff:
	scripts/handoff.sh $(REVISION)

# ------------------------------------------------------------------------------
# ECO revision
# ------------------------------------------------------------------------------

# Hold and transition repair of the industrial-temperature stepping on the
# base's final database, in a folder of its own, then streamed as the base is
ECO_BUILD    := build/eco
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_REPORTS  := $(ECO_BUILD)/reports
ECO_SPEF     := $(foreach corner,slow typ fast,$(ECO_BUILD)/6_final_$(corner).spef) $(ECO_BUILD)/6_final.spef
ECO_COMMON   := flow/eco_common.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/round.tcl flow/extract.tcl flow/stage.tcl

.PHONY: eco

eco: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/stamps/eco.sum: $(BUILD)/6_final.odb FORCE
	@scripts/stamp.sh $@ flow/eco.tcl $(ECO_COMMON) $(FLOW_COMMON) $(BUILD)/6_final.odb

# The repair, its placement and the route of the nets that it changed
$(ECO_BUILD)/6_eco_routed.odb: $(ECO_BUILD)/stamps/eco.sum
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	{ time ECO_BASE_DB=$(BUILD)/6_final.odb ECO_BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/eco.tcl ; } 2>&1 \
	    | tee $(ECO_LOGS)/6_eco.log

# The last misses, fixed in place on the routed database
$(ECO_BUILD)/stamps/eco_fix.sum: $(ECO_BUILD)/6_eco_routed.odb FORCE
	@scripts/stamp.sh $@ flow/eco_fix.tcl $(ECO_COMMON) $(FLOW_COMMON) $(ECO_BUILD)/6_eco_routed.odb

$(ECO_BUILD)/6_eco_fixed.odb: $(ECO_BUILD)/stamps/eco_fix.sum
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	{ time ECO_BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/eco_fix.tcl ; } 2>&1 | tee $(ECO_LOGS)/6_eco_fix.log

$(ECO_BUILD)/stamps/eco_final.sum: $(ECO_BUILD)/6_eco_fixed.odb FORCE
	@scripts/stamp.sh $@ flow/final.tcl flow/round.tcl flow/extract.tcl flow/stage.tcl \
	    $(FLOW_COMMON) $(ECO_BUILD)/6_eco_fixed.odb

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_SPEF) &: $(ECO_BUILD)/stamps/eco_final.sum
	{ time FLOW_BUILD_DIR=$(ECO_BUILD) FINAL_INPUT=$(ECO_BUILD)/6_eco_fixed.odb FINAL_STAGE=eco REVISION=eco \
	    $(OPENROAD) flow/final.tcl ; } 2>&1 | tee $(ECO_LOGS)/6_eco_final.log
	grep -h '^report:' $(ECO_LOGS)/6_eco.log $(ECO_LOGS)/6_eco_fix.log $(ECO_LOGS)/6_eco_final.log \
	    > $(ECO_REPORTS)/6_eco.rpt
	cat $(ECO_REPORTS)/6_eco.rpt

# The technology file goes next to the ECO's DEF, for the reason given at the
# base's GDS
$(ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEFS)
	@mkdir -p $(ECO_BUILD)
	cp $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(ECO_BUILD)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template      $< \
	    --output        $@ \
	    --lef-files     $(ECO_BUILD)/klayout_tech.lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
	    --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/klayout.lyt scripts/gds_pins.py
	{ time klayout -zz \
	    -rd design_name=dibba_fce \
	    -rd in_def=$(ECO_BUILD)/6_final.def \
	    -rd in_files="$(CELL_GDS) $(SRAM_GDS)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py ; } 2>&1 | tee $(ECO_LOGS)/6_eco_gds.log
	klayout -zz -rd gds=$@ -rd top=dibba_fce -r scripts/gds_pins.py 2>&1 | tee -a $(ECO_LOGS)/6_eco_gds.log

# ------------------------------------------------------------------------------
# Sign-off of both revisions
# ------------------------------------------------------------------------------

# Rebuilds both revisions from the committed files, writes their views, and
# runs both sign-off configurations and the own checks. With make -j2 the
# base's views and sign-off run beside the ECO stages.
.PHONY: signoff signoff-base signoff-eco

signoff: signoff-base signoff-eco

signoff-base: gds picture $(SIGNOFF_VIEW_FILES)
	$(MAKE) --no-print-directory handoff REVISION=base
	scripts/signoff.sh base

signoff-eco: eco $(SIGNOFF_VIEW_FILES)
	$(MAKE) --no-print-directory handoff REVISION=eco
	scripts/signoff.sh eco
