# Top level: slice views, floorplan, power grid, placement, back end, pictures and hand-off views

TOP_SDC ?= constraints/rte_top.sdc
TOP_SDC_FILES := $(TOP_SDC) $(wildcard constraints/rte_top.common.sdc)

# The slice stage that the views come from: route (the routed slice after
# its repair on the extracted routes, and its parasitics) for sign-off, or place or grt for an early top. Early
# views go to a folder named by their stage, so that they never stand in for
# the routed views that sign-off reads.
SLICE_VIEW_STAGE ?= route
ifeq ($(SLICE_VIEW_STAGE),route)
SLICE_VIEWS := $(SLICE)/views
else
SLICE_VIEWS := $(SLICE)/views_$(SLICE_VIEW_STAGE)
endif
SLICE_VIEW_CORNERS := ss ff tt
SLICE_VIEW_FILES := $(SLICE_VIEWS)/rte_slice.lef $(foreach corner,SS FF TT,$(SLICE_VIEWS)/rte_slice_$(corner).lib)
ifeq ($(SLICE_VIEW_STAGE),route)
SLICE_VIEW_SUM := $(SLICE)/finish.sum
SLICE_VIEW_DB := $(SLICE)/port_eco.odb
SLICE_VIEW_SPEF := $(SLICE)/final/rte_slice.spef
else
SLICE_VIEW_SUM := $(SLICE)/$(SLICE_VIEW_STAGE).sum
SLICE_VIEW_DB := $(SLICE)/$(SLICE_VIEW_STAGE).odb
SLICE_VIEW_SPEF :=
endif

# Threads of the top's stages, pinned apart from the slice's so that a top run
# beside a slice run leaves the slice's stamps alone
TOP_THREADS ?= $(THREADS)
TOP_ROUTE_THREADS ?= $(ROUTE_THREADS)
TOP_OPENROAD = $(TIMED) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_ENV = $(OPENROAD_ENV) THREADS=$(TOP_THREADS) LEVEL=rte_top LEVEL_DIR=top BUILD_DIR=$(TOP) SDC=$(TOP_SDC) \
  SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE)
TOP_BACKEND_SCRIPTS := flow/common.tcl flow/kit/layer_rc_fit.tcl flow/margins.tcl flow/backend.tcl flow/top/settings.tcl

# Stages
.PHONY: slice-views floorplan-top pdn-top place-global-top place-top image-top check-keepout-top report-band-top route-trial-top
.PHONY: cts-top grt-top route-top eco-top port-eco-top finish-top gds-top image-route-top check-power-sources-top backend-top

# Slice abstract and timing views, one session a corner, named as sign-off reads them
slice-views: $(SLICE_VIEWS)/rte_slice.lef

$(SLICE_VIEWS)/views.sum: $(SLICE_VIEW_SUM) FORCE
	$(call stamp,$(SLICE_VIEW_SUM) flow/common.tcl flow/kit/layer_rc_fit.tcl flow/slice/settings.tcl flow/views.tcl $(SLICE_SDC_FILES),$(SLICE_VIEW_STAGE) $(SLICE_VIEW_CORNERS))

$(SLICE_VIEWS)/rte_slice.lef: $(SLICE_VIEWS)/views.sum $(SLICE_VIEW_DB) $(SLICE_VIEW_SPEF)
	@mkdir -p $(SLICE)/logs
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(OPENROAD_ENV) LEVEL=rte_slice LEVEL_DIR=slice BUILD_DIR=$(SLICE_VIEWS) SDC=$(SLICE_SDC) CORNER=$$corner \
	    VIEWS_DIR=$(SLICE_VIEWS) DB=$(SLICE_VIEW_DB) SPEF=$(SLICE_VIEW_SPEF) \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(SLICE)/logs/views_$$corner.log; \
	done
	@for file in $(SLICE_VIEW_FILES); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# Top floorplan, with scan replacement
floorplan-top: $(TOP)/floorplan.odb

$(TOP)/floorplan.sum: $(TOP)/synth.sum $(SLICE_VIEWS)/rte_slice.lef FORCE
	$(call stamp,$(TOP)/synth.sum $(SLICE_VIEW_FILES) flow/common.tcl flow/kit/layer_rc_fit.tcl flow/scan.tcl flow/margins.tcl flow/top/settings.tcl flow/pins.tcl flow/top/floorplan.tcl flow/top/pin_order.txt $(TOP_SDC_FILES),$(TOP_SDC_FILES))

# The views enter by content through the stamp, so that views written again
# unchanged leave the top's stages standing
$(TOP)/floorplan.odb: $(TOP)/floorplan.sum $(TOP)/synth/rte_top.v | $(SLICE_VIEWS)/rte_slice.lef
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) NETLIST=$(TOP)/synth/rte_top.v \
	  $(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP)/logs/floorplan.log

# Top power grid
pdn-top: $(TOP)/pdn.odb

$(TOP)/pdn.sum: $(TOP)/floorplan.sum FORCE
	$(call stamp,$(TOP)/floorplan.sum flow/common.tcl flow/kit/layer_rc_fit.tcl flow/top/settings.tcl flow/top/pdn.tcl,)

$(TOP)/pdn.odb: $(TOP)/pdn.sum $(TOP)/floorplan.odb
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP)/logs/pdn.log

# Top global placement of its own logic, with scan stitching
place-global-top: $(TOP)/place_global.odb

$(TOP)/place_global.sum: $(TOP)/pdn.sum FORCE
	$(call stamp,$(TOP)/pdn.sum flow/common.tcl flow/kit/layer_rc_fit.tcl flow/scan.tcl flow/margins.tcl flow/top/settings.tcl flow/place.tcl $(TOP_SDC_FILES),$(TOP_SDC_FILES) $(TOP_THREADS))

$(TOP)/place_global.odb: $(TOP)/place_global.sum $(TOP)/pdn.odb
	$(TOP_ENV) $(TOP_OPENROAD) flow/place.tcl 2>&1 | tee $(TOP)/logs/place_global.log

# Top repair and detailed placement
place-top: $(TOP)/place.odb

$(TOP)/place.sum: $(TOP)/place_global.sum FORCE
	$(call stamp,$(TOP)/place_global.sum flow/common.tcl flow/kit/layer_rc_fit.tcl flow/margins.tcl flow/top/settings.tcl flow/detail_place.tcl $(TOP_SDC_FILES),$(TOP_SDC_FILES) $(TOP_THREADS))

$(TOP)/place.odb: $(TOP)/place.sum $(TOP)/place_global.odb
	$(TOP_ENV) $(TOP_OPENROAD) flow/detail_place.tcl 2>&1 | tee $(TOP)/logs/place.log

# Layout picture of the placed top
image-top: $(TOP)/reports/place.png

$(TOP)/reports/place.png: $(TOP)/place.odb flow/top/image.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/top/image.py -rd def_file=$(TOP)/place.def -rd kit=$(KIT) \
	  -rd lefs=$(SLICE_VIEWS)/rte_slice.lef -rd out=$@ 2>&1 | tee $(TOP)/logs/image.log

# Monitor keep-out of the placed top: no cell, no blockage missing, no wire below M6
check-keepout-top: $(TOP)/place.odb
	$(TOP_ENV) STAGE=place $(TOP_OPENROAD) flow/top/keepout.tcl 2>&1 | tee $(TOP)/logs/keepout.log

# Utilization of the band and the channels after placement
report-band-top: $(TOP)/place.odb
	$(TOP_ENV) STAGE=place $(TOP_OPENROAD) flow/top/band.tcl 2>&1 | tee $(TOP)/logs/band.log

# Trial global route of the placed top: overflow by layer, worst paths before and after
route-trial-top: $(TOP)/place.odb
	$(TOP_ENV) STAGE=place $(TOP_OPENROAD) flow/top/route_trial.tcl 2>&1 | tee $(TOP)/logs/route_trial.log

# Top clock tree balanced against the slices, with setup and hold repair
cts-top: $(TOP)/cts.odb

$(TOP)/cts.sum: $(TOP)/place.sum FORCE
	$(call stamp,$(TOP)/place.sum $(TOP_BACKEND_SCRIPTS) flow/cts.tcl $(TOP_SDC_FILES),$(TOP_SDC_FILES) $(TOP_THREADS) $(SLICE_VIEW_STAGE))

$(TOP)/cts.odb: $(TOP)/cts.sum $(TOP)/place.odb
	$(TOP_ENV) $(TOP_OPENROAD) flow/cts.tcl 2>&1 | tee $(TOP)/logs/cts.log

# Top global routing, with repair on the routes
grt-top: $(TOP)/grt.odb

$(TOP)/grt.sum: $(TOP)/cts.sum FORCE
	$(call stamp,$(TOP)/cts.sum $(TOP_BACKEND_SCRIPTS) flow/global_route.tcl $(TOP_SDC_FILES),$(TOP_SDC_FILES) $(TOP_THREADS))

$(TOP)/grt.odb: $(TOP)/grt.sum $(TOP)/cts.odb
	$(TOP_ENV) $(TOP_OPENROAD) flow/global_route.tcl 2>&1 | tee $(TOP)/logs/grt.log

# Top detailed routing on M1 to M7 and fill, written to final/ before extraction
route-top: $(TOP)/route.odb

$(TOP)/route.sum: $(TOP)/grt.sum FORCE
	$(call stamp,$(TOP)/grt.sum $(TOP_BACKEND_SCRIPTS) flow/route.tcl,$(TOP_ROUTE_THREADS) $(TOP_ROUTE_END_ITERATION))

$(TOP)/route.odb: $(TOP)/route.sum $(TOP)/grt.odb
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION) \
	  $(TIMED) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/route.tcl 2>&1 | tee $(TOP)/logs/route.log

# Top repair on the extracted routes, with every net routed again on its guide
#
# The ECO's route around the untouched nets' wires stalled at 2,945 to 3,968
# violations after a pin without access point (top back end 9).
TOP_ECO_ROUTE = all
# Buffer halfway along long, slow nets of one to three loads, which the
# channels' M3 and M5 routes made up to 425 ps at SS, and a clock buffer beside
# each register over 60 um from its clock driver (top back end 10)
TOP_ECO_LONG_NETS = 1
eco-top: $(TOP)/eco.odb

$(TOP)/eco_route.sum: $(TOP)/route.sum FORCE
	$(call stamp,$(TOP)/route.sum $(TOP_BACKEND_SCRIPTS) $(ECO_ROUTE_SCRIPTS) flow/top/eco.tcl $(TOP_SDC_FILES),$(TOP_SDC_FILES) $(TOP_ROUTE_THREADS) $(TOP_ECO_ROUTE) $(TOP_ECO_LONG_NETS))

$(TOP)/eco_routed.odb: $(TOP)/eco_route.sum $(TOP)/route.odb
	$(TOP_ENV) ROUTED_DB=$(TOP)/route.odb SPEF=$(TOP)/route.spef $(TOP_OPENROAD) flow/extract.tcl 2>&1 | tee $(TOP)/logs/eco_extract.log
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) SPEF=$(TOP)/route.spef ECO_ROUTE=$(TOP_ECO_ROUTE) ECO_LONG_NETS=$(TOP_ECO_LONG_NETS) \
	  $(TIMED) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/top/eco.tcl 2>&1 | tee $(TOP)/logs/eco.log

# The ECO's second stage: cleanup rounds, fill and extraction
$(TOP)/eco.sum: $(TOP)/eco_route.sum FORCE
	$(call stamp,$(TOP)/eco_route.sum $(TOP_BACKEND_SCRIPTS) $(ECO_FINISH_SCRIPTS) $(TOP_SDC_FILES),$(TOP_SDC_FILES) $(TOP_ROUTE_THREADS))

$(TOP)/eco.odb: $(TOP)/eco.sum $(TOP)/eco_routed.odb
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) SPEF=$(TOP)/route.spef \
	  $(TIMED) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/eco_finish.tcl 2>&1 | tee $(TOP)/logs/eco_finish.log

# Top ECO on the repaired database: hold margin on the paths from the clk
# inputs, which flat timing reads against an earlier reference register
# (flow/port_eco.tcl)
port-eco-top: $(TOP)/port_eco.odb

$(TOP)/port_eco.sum: $(TOP)/eco.sum FORCE
	$(call stamp,$(TOP)/eco.sum $(TOP_BACKEND_SCRIPTS) $(PORT_ECO_SCRIPTS) $(TOP_SDC_FILES),$(TOP_SDC_FILES) $(TOP_ROUTE_THREADS))

$(TOP)/port_eco.odb: $(TOP)/port_eco.sum $(TOP)/eco.odb
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) SPEF=$(TOP)/eco.spef \
	  $(TIMED) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/port_eco.tcl 2>&1 | tee $(TOP)/logs/port_eco.log

# Top extraction by OpenRCX, timing on it and correlation to the global routes
finish-top: $(TOP)/final/rte_top.spef

$(TOP)/finish.sum: $(TOP)/port_eco.sum FORCE
	$(call stamp,$(TOP)/port_eco.sum $(TOP_BACKEND_SCRIPTS) flow/finish.tcl flow/kit/fit_layer_rc.py $(TOP_SDC_FILES),$(TOP_SDC_FILES))

$(TOP)/final/rte_top.spef: $(TOP)/finish.sum $(TOP)/port_eco.odb
	$(TOP_ENV) ROUTED_STAGE=port_eco $(TOP_OPENROAD) flow/finish.tcl 2>&1 | tee $(TOP)/logs/finish.log
	$(PYTHON) flow/kit/fit_layer_rc.py --nets $(TOP)/reports/net_rc.csv --kit-rc $(KIT_DIR)/layer_rc.tcl flow/kit/layer_rc_fit.tcl \
	  --out $(TOP)/reports/layer_rc_fit.txt 2>&1 | tee $(TOP)/logs/layer_rc_fit.log

# Top GDS, streamed by KLayout with the slice's own GDS merged in
#
# The slice GDS is not a prerequisite, so that a top built on early slice
# views never starts the slice's back end. Without it the stage stops.
gds-top: $(TOP)/final/rte_top.gds

SLICE_GDS := $(SLICE)/final/rte_slice.gds

$(TOP)/gds.sum: $(TOP)/port_eco.sum FORCE
	$(call stamp,$(TOP)/port_eco.sum flow/stream.py $(wildcard $(SLICE_GDS)),$(PLATFORM_DIR) $(SLICE_GDS))

$(TOP)/final/rte_top.gds: $(TOP)/gds.sum $(TOP)/port_eco.odb
	@test -s $(SLICE_GDS) || { echo "gds-top: the slice GDS $(SLICE_GDS) is missing, run make gds-slice first"; exit 1; }
	kit_files() { echo "source $(abspath $(KIT)); puts [concat $$1]" | tclsh; }; \
	$(TIMED) klayout -zz -r flow/stream.py \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(TOP)/final/rte_top.def \
	  -rd design=rte_top \
	  -rd lefs="$$(kit_files '$$kit(tech_lef) $$kit(cell_lefs) $$kit(macro_lefs)') $(abspath $(SLICE_VIEWS)/rte_slice.lef)" \
	  -rd gds_files="$$(kit_files '$$kit(gds)') $(abspath $(SLICE_GDS))" \
	  -rd allow_empty='fakeram_.*' \
	  -rd out=$@ 2>&1 | tee $(TOP)/logs/stream.log

# Layout picture of the routed top
image-route-top: $(TOP)/reports/route.png

$(TOP)/reports/route.png: $(TOP)/port_eco.odb flow/top/image.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/top/image.py -rd def_file=$(TOP)/final/rte_top.def -rd kit=$(KIT) \
	  -rd lefs=$(SLICE_VIEWS)/rte_slice.lef -rd out=$@ 2>&1 | tee $(TOP)/logs/image_route.log

# Bump feed points of the top's sign-off configuration against its power grid
check-power-sources-top: $(TOP)/pdn.odb
	$(PYTHON) scripts/power_sources.py --reports $(TOP)/reports --config signoff/rte_top.toml --check

# Top back end from the placement to GDS
backend-top: finish-top gds-top image-route-top check-power-sources-top

# Top abstract and timing views for the chip, one session a corner, as the slice's are written
TOP_VIEWS := $(TOP)/views
TOP_VIEW_CORNERS := ss ff tt
TOP_VIEW_FILES := $(TOP_VIEWS)/rte_top.lef $(foreach corner,SS FF TT,$(TOP_VIEWS)/rte_top_$(corner).lib)

.PHONY: top-views handoff handoff-slice handoff-top
top-views: $(TOP_VIEWS)/rte_top.lef

$(TOP_VIEWS)/views.sum: $(TOP)/finish.sum $(SLICE_VIEWS)/rte_slice.lef FORCE
	$(call stamp,$(TOP)/finish.sum $(SLICE_VIEW_FILES) flow/common.tcl flow/kit/layer_rc_fit.tcl flow/top/settings.tcl flow/views.tcl $(TOP_SDC_FILES),$(TOP_VIEW_CORNERS))

$(TOP_VIEWS)/rte_top.lef: $(TOP_VIEWS)/views.sum $(TOP)/port_eco.odb $(TOP)/final/rte_top.spef
	@mkdir -p $(TOP)/logs
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(TOP_ENV) BUILD_DIR=$(TOP_VIEWS) CORNER=$$corner VIEWS_DIR=$(TOP_VIEWS) DB=$(TOP)/port_eco.odb SPEF=$(TOP)/final/rte_top.spef \
	    $(TOP_OPENROAD) flow/views.tcl 2>&1 | tee $(TOP)/logs/views_$$corner.log; \
	done
	@for file in $(TOP_VIEW_FILES); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# Hand-off views, one folder a level
#
# Each file in a level's folder is a hard link to the file that the flow wrote
# and that sign-off and the level above read, so the two names hold one file
# and the hand-off can never differ from what was signed off. The flow keeps
# writing where it did, since moving its outputs would move every path that
# the stages, the checks and the sign-off configurations name. The links are
# made again on every run, because a stage can replace a file with a new one
# whose date is older than the link's.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func capture shift
HANDOFF_SLICE := $(HANDOFF)/rte_slice
HANDOFF_TOP := $(HANDOFF)/rte_top
handoff_names = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) $(1).common.sdc
HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/,$(call handoff_names,rte_slice))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,$(call handoff_names,rte_top))

# Stop a hand-off without the routed database that its views come from
ifneq ($(filter handoff handoff-slice handoff-top,$(MAKECMDGOALS)),)
ifneq ($(SLICE_VIEW_STAGE),route)
$(error handoff: the hand-off takes the views of the routed slice, so run it without SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE))
endif
ifeq ($(wildcard $(SLICE)/port_eco.odb),)
$(error handoff: the routed slice $(SLICE)/port_eco.odb is missing. Build it with make backend-slice and sign it off first)
endif
endif
ifneq ($(filter handoff handoff-top,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(TOP)/port_eco.odb),)
$(error handoff-top: the routed top $(TOP)/port_eco.odb is missing. Build it with make backend-top and sign it off first)
endif
endif

# Link a hand-off file to the flow's file
define handoff_link
	@mkdir -p $(@D)
	ln -f $(1) $@
endef

handoff: handoff-slice handoff-top

# Slice: GDS, abstract and Liberty, netlist, parasitics, and the mode SDC as sign-off reads it
handoff-slice: $(HANDOFF_SLICE_FILES)
	cd $(HANDOFF_SLICE) && sha256sum $(notdir $(HANDOFF_SLICE_FILES)) > SHA256SUMS
	@echo "handoff: $(HANDOFF_SLICE) holds $(words $(HANDOFF_SLICE_FILES)) views and SHA256SUMS"

$(HANDOFF_SLICE)/rte_slice.gds: $(SLICE)/final/rte_slice.gds FORCE
	$(call handoff_link,$<)

$(HANDOFF_SLICE)/rte_slice.lef: $(SLICE)/views/rte_slice.lef FORCE
	$(call handoff_link,$<)

$(HANDOFF_SLICE)/rte_slice_%.lib: $(SLICE)/views/rte_slice.lef FORCE
	$(call handoff_link,$(SLICE)/views/rte_slice_$*.lib)

$(HANDOFF_SLICE)/rte_slice.v: $(SLICE)/port_eco.odb FORCE
	$(call handoff_link,$(SLICE)/final/rte_slice.v)

# The kit has one OpenRCX rule set, so one extraction serves every corner
$(HANDOFF_SLICE)/rte_slice_%.spef: $(SLICE)/final/rte_slice.spef FORCE
	$(call handoff_link,$<)

$(HANDOFF_SLICE)/%.sdc: constraints/%.sdc FORCE
	$(call handoff_link,$<)

# Top: the same views, its GDS with the slices' merged in
handoff-top: $(HANDOFF_TOP_FILES)
	cd $(HANDOFF_TOP) && sha256sum $(notdir $(HANDOFF_TOP_FILES)) > SHA256SUMS
	@echo "handoff: $(HANDOFF_TOP) holds $(words $(HANDOFF_TOP_FILES)) views and SHA256SUMS"

$(HANDOFF_TOP)/rte_top.gds: $(TOP)/final/rte_top.gds FORCE
	$(call handoff_link,$<)

$(HANDOFF_TOP)/rte_top.lef: $(TOP_VIEWS)/rte_top.lef FORCE
	$(call handoff_link,$<)

$(HANDOFF_TOP)/rte_top_%.lib: $(TOP_VIEWS)/rte_top.lef FORCE
	$(call handoff_link,$(TOP_VIEWS)/rte_top_$*.lib)

$(HANDOFF_TOP)/rte_top.v: $(TOP)/port_eco.odb FORCE
	$(call handoff_link,$(TOP)/final/rte_top.v)

$(HANDOFF_TOP)/rte_top_%.spef: $(TOP)/final/rte_top.spef FORCE
	$(call handoff_link,$<)

$(HANDOFF_TOP)/%.sdc: constraints/%.sdc FORCE
	$(call handoff_link,$<)
