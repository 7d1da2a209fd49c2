# Niobrara-RTE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
export TMPDIR ?= /tmp

# Wall time of each tool run, a line a stage in the build folder for the run records
STAGE_TIMES = $(abspath $(BUILD))/stage_times.txt
TIMED = /usr/bin/time -a -o $(STAGE_TIMES) -f "%e s $(patsubst $(BUILD)/%,%,$@)"

YOSYS ?= yosys
OPENROAD ?= $(TIMED) openroad -no_init -no_splash -threads $(THREADS) -exit

# Threads of detailed routing, which holds most of a run's time and can take
# every core when nothing else runs; its stamps hold this count alone
ROUTE_THREADS ?= $(THREADS)
ROUTE_OPENROAD = $(TIMED) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# Last pass of detailed routing at each level, counted from 0 as the router
# counts. Its first three passes reroute every net: in the fourth slice back
# end each took 59 to 84 minutes on 8 threads and left 21,750, 3,215 and 2,238
# violations. Once the link clock gates' outputs lost the double-spacing rule,
# the slice's first pass took 17 minutes on 10 threads and left 14,367, so the
# slice gets seven passes; the later ones reroute only around violations.
# The top's first pass took 77 minutes on 5 threads and about an hour on 8
# and left 14,998 violations, about as many as the slice's first, so it gets
# eight. The router stops early once a pass leaves none. The bound is part of
# the route stamps alone, so a new one redoes only that stage.
SLICE_ROUTE_END_ITERATION ?= 6
TOP_ROUTE_END_ITERATION ?= 7

PYTHON ?= python3

# Sources by level
PACKAGE := rtl/rte_pkg.sv
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL := $(PACKAGE) $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
SLICE_SDC ?= constraints/rte_slice.sdc
SLICE_SDC_FILES := $(SLICE_SDC) $(wildcard constraints/rte_slice.common.sdc)
CLOCK_PERIOD_PS := 1250

# Results
KIT_DIR := $(BUILD)/kit
KIT := $(KIT_DIR)/kit.tcl
SLICE := $(BUILD)/rte_slice
TOP := $(BUILD)/rte_top

# Rewrite a content stamp only when the hash of its inputs changes, so that
# a stage is redone for new content and never for a new date alone
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

TOOLS := $(shell $(YOSYS) -V 2>/dev/null) $(shell openroad -version 2>/dev/null)
OPENROAD_ENV = KIT=$(abspath $(KIT)) THREADS=$(THREADS)
SLICE_ENV = $(OPENROAD_ENV) LEVEL=rte_slice LEVEL_DIR=slice BUILD_DIR=$(SLICE) SDC=$(SLICE_SDC)
BACKEND_SCRIPTS := flow/common.tcl flow/kit/layer_rc_fit.tcl flow/margins.tcl flow/backend.tcl flow/slice/settings.tcl

.PHONY: all kit synth-slice floorplan-slice pdn-slice place-global-slice place-slice image-slice synth-top model ci-flow clean FORCE
.PHONY: cts-slice grt-slice route-slice eco-slice port-eco-slice finish-slice gds-slice views-slice image-route-slice backend-slice
all: place-slice image-slice synth-top

# Technology set-up
kit: $(KIT)

KIT_FILES := $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  $(sort $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_*)))) \
  $(foreach macro,fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib $(PLATFORM_DIR)/lef/$(macro).lef) \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(KIT_DIR)/kit.sum: FORCE
	$(call stamp,flow/kit/make_kit.py $(KIT_FILES),$(PLATFORM_DIR) $(TOOLS))

$(KIT): $(KIT_DIR)/kit.sum
	$(PYTHON) flow/kit/make_kit.py --platform $(PLATFORM_DIR) --out $(KIT_DIR)

# Slice synthesis
synth-slice: $(SLICE)/synth/rte_slice.v

$(SLICE)/synth.sum: $(KIT_DIR)/kit.sum FORCE
	$(call stamp,$(KIT_DIR)/kit.sum $(SLICE_RTL) flow/synth.tcl flow/margins.tcl,$(SLICE_RTL) $(CLOCK_PERIOD_PS))

$(SLICE)/synth/rte_slice.v: $(SLICE)/synth.sum $(KIT)
	@mkdir -p $(@D) $(SLICE)/logs
	DESIGN=rte_slice RTL_FILES="$(SLICE_RTL)" KIT=$(KIT) OUT_DIR=$(@D) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(TIMED) $(YOSYS) -q -l $(SLICE)/logs/synth.log -c flow/synth.tcl

# Slice floorplan, with scan replacement
floorplan-slice: $(SLICE)/floorplan.odb

$(SLICE)/floorplan.sum: $(SLICE)/synth.sum FORCE
	$(call stamp,$(SLICE)/synth.sum flow/common.tcl flow/kit/layer_rc_fit.tcl flow/scan.tcl flow/margins.tcl flow/slice/settings.tcl flow/pins.tcl flow/slice/floorplan.tcl flow/slice/pin_order.txt $(SLICE_SDC_FILES),$(SLICE_SDC_FILES))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.sum $(SLICE)/synth/rte_slice.v
	@mkdir -p $(SLICE)/logs
	$(OPENROAD_ENV) LEVEL=rte_slice BUILD_DIR=$(SLICE) SDC=$(SLICE_SDC) NETLIST=$(SLICE)/synth/rte_slice.v \
	  $(OPENROAD) flow/slice/floorplan.tcl 2>&1 | tee $(SLICE)/logs/floorplan.log

# Slice power grid
pdn-slice: $(SLICE)/pdn.odb

$(SLICE)/pdn.sum: $(SLICE)/floorplan.sum FORCE
	$(call stamp,$(SLICE)/floorplan.sum flow/common.tcl flow/kit/layer_rc_fit.tcl flow/slice/settings.tcl flow/slice/pdn.tcl,)

$(SLICE)/pdn.odb: $(SLICE)/pdn.sum $(SLICE)/floorplan.odb
	$(OPENROAD_ENV) LEVEL=rte_slice BUILD_DIR=$(SLICE) \
	  $(OPENROAD) flow/slice/pdn.tcl 2>&1 | tee $(SLICE)/logs/pdn.log

# Slice global placement, with scan stitching
place-global-slice: $(SLICE)/place_global.odb

$(SLICE)/place_global.sum: $(SLICE)/pdn.sum FORCE
	$(call stamp,$(SLICE)/pdn.sum flow/common.tcl flow/kit/layer_rc_fit.tcl flow/scan.tcl flow/margins.tcl flow/slice/settings.tcl flow/place.tcl $(SLICE_SDC_FILES),$(SLICE_SDC_FILES) $(THREADS))

$(SLICE)/place_global.odb: $(SLICE)/place_global.sum $(SLICE)/pdn.odb
	$(OPENROAD_ENV) LEVEL=rte_slice LEVEL_DIR=slice BUILD_DIR=$(SLICE) SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(SLICE)/logs/place_global.log

# Slice repair and detailed placement
place-slice: $(SLICE)/place.odb

$(SLICE)/place.sum: $(SLICE)/place_global.sum FORCE
	$(call stamp,$(SLICE)/place_global.sum flow/common.tcl flow/kit/layer_rc_fit.tcl flow/margins.tcl flow/slice/settings.tcl flow/detail_place.tcl $(SLICE_SDC_FILES),$(SLICE_SDC_FILES) $(THREADS))

$(SLICE)/place.odb: $(SLICE)/place.sum $(SLICE)/place_global.odb
	$(OPENROAD_ENV) LEVEL=rte_slice LEVEL_DIR=slice BUILD_DIR=$(SLICE) SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(SLICE)/logs/place.log

# Layout picture of the placed slice
image-slice: $(SLICE)/reports/place.png

$(SLICE)/reports/place.png: $(SLICE)/place.odb flow/image.tcl
	ODB=$(SLICE)/place.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/image.tcl 2>&1 | tee $(SLICE)/logs/image.log

# Layout picture of the routed slice
image-route-slice: $(SLICE)/reports/route.png

$(SLICE)/reports/route.png: $(SLICE)/port_eco.odb flow/image.tcl
	ODB=$(SLICE)/port_eco.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/image.tcl 2>&1 | tee $(SLICE)/logs/image_route.log

# Slice clock tree, with setup and hold repair
cts-slice: $(SLICE)/cts.odb

$(SLICE)/cts.sum: $(SLICE)/place.sum FORCE
	$(call stamp,$(SLICE)/place.sum $(BACKEND_SCRIPTS) flow/cts.tcl $(SLICE_SDC_FILES),$(SLICE_SDC_FILES) $(THREADS))

$(SLICE)/cts.odb: $(SLICE)/cts.sum $(SLICE)/place.odb
	$(SLICE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(SLICE)/logs/cts.log

# Slice global routing, with repair on the routes
grt-slice: $(SLICE)/grt.odb

$(SLICE)/grt.sum: $(SLICE)/cts.sum FORCE
	$(call stamp,$(SLICE)/cts.sum $(BACKEND_SCRIPTS) flow/global_route.tcl $(SLICE_SDC_FILES),$(SLICE_SDC_FILES) $(THREADS))

$(SLICE)/grt.odb: $(SLICE)/grt.sum $(SLICE)/cts.odb
	$(SLICE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(SLICE)/logs/grt.log

# Slice detailed routing and fill, written to final/ before extraction
route-slice: $(SLICE)/route.odb

$(SLICE)/route.sum: $(SLICE)/grt.sum FORCE
	$(call stamp,$(SLICE)/grt.sum $(BACKEND_SCRIPTS) flow/route.tcl,$(ROUTE_THREADS) $(SLICE_ROUTE_END_ITERATION))

$(SLICE)/route.odb: $(SLICE)/route.sum $(SLICE)/grt.odb
	$(SLICE_ENV) THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$(SLICE_ROUTE_END_ITERATION) $(ROUTE_OPENROAD) flow/route.tcl 2>&1 | tee $(SLICE)/logs/route.log

# Slice repair on the extracted routes, with the touched nets routed again
#
# The routed checkpoint is extracted in a session of its own, since
# extraction rewrites the routing in memory.
eco-slice: $(SLICE)/eco.odb

#
# The ECO runs in two stages, so that a change to its cleanup, fill or
# extraction starts from the routed database: flow/eco.tcl repairs,
# legalizes and routes, and flow/eco_finish.tcl routes the last violations
# again, fills and extracts.
ECO_ROUTE_SCRIPTS := flow/extract.tcl flow/eco.tcl flow/eco_repairs.tcl flow/eco_setup.tcl flow/detailed_route.tcl
ECO_FINISH_SCRIPTS := flow/eco_finish.tcl flow/eco_repairs.tcl flow/eco_setup.tcl flow/detailed_route.tcl flow/route_cleanup.tcl

$(SLICE)/eco_route.sum: $(SLICE)/route.sum FORCE
	$(call stamp,$(SLICE)/route.sum $(BACKEND_SCRIPTS) $(ECO_ROUTE_SCRIPTS) $(SLICE_SDC_FILES),$(SLICE_SDC_FILES) $(ROUTE_THREADS))

$(SLICE)/eco_routed.odb: $(SLICE)/eco_route.sum $(SLICE)/route.odb
	$(SLICE_ENV) ROUTED_DB=$(SLICE)/route.odb SPEF=$(SLICE)/route.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(SLICE)/logs/eco_extract.log
	$(SLICE_ENV) THREADS=$(ROUTE_THREADS) SPEF=$(SLICE)/route.spef $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(SLICE)/logs/eco.log

$(SLICE)/eco.sum: $(SLICE)/eco_route.sum FORCE
	$(call stamp,$(SLICE)/eco_route.sum $(BACKEND_SCRIPTS) $(ECO_FINISH_SCRIPTS) $(SLICE_SDC_FILES),$(SLICE_SDC_FILES) $(ROUTE_THREADS))

$(SLICE)/eco.odb: $(SLICE)/eco.sum $(SLICE)/eco_routed.odb
	$(SLICE_ENV) THREADS=$(ROUTE_THREADS) SPEF=$(SLICE)/route.spef $(ROUTE_OPENROAD) flow/eco_finish.tcl 2>&1 | tee $(SLICE)/logs/eco_finish.log

# Slice ECO on the repaired database: hold against the port budgets' reference
# register as sign-off picks it on the final extraction (flow/port_eco.tcl)
PORT_ECO_SCRIPTS := flow/port_eco.tcl flow/eco_setup.tcl flow/detailed_route.tcl flow/route_cleanup.tcl
port-eco-slice: $(SLICE)/port_eco.odb

$(SLICE)/port_eco.sum: $(SLICE)/eco.sum FORCE
	$(call stamp,$(SLICE)/eco.sum $(BACKEND_SCRIPTS) $(PORT_ECO_SCRIPTS) $(SLICE_SDC_FILES),$(SLICE_SDC_FILES) $(ROUTE_THREADS))

$(SLICE)/port_eco.odb: $(SLICE)/port_eco.sum $(SLICE)/eco.odb
	$(SLICE_ENV) THREADS=$(ROUTE_THREADS) SPEF=$(SLICE)/eco.spef $(ROUTE_OPENROAD) flow/port_eco.tcl 2>&1 | tee $(SLICE)/logs/port_eco.log

# Slice extraction, timing on it and correlation to the global routes
finish-slice: $(SLICE)/final/rte_slice.spef

$(SLICE)/finish.sum: $(SLICE)/port_eco.sum FORCE
	$(call stamp,$(SLICE)/port_eco.sum $(BACKEND_SCRIPTS) flow/finish.tcl flow/kit/fit_layer_rc.py $(SLICE_SDC_FILES),$(SLICE_SDC_FILES))

$(SLICE)/final/rte_slice.spef: $(SLICE)/finish.sum $(SLICE)/port_eco.odb
	$(SLICE_ENV) ROUTED_STAGE=port_eco $(OPENROAD) flow/finish.tcl 2>&1 | tee $(SLICE)/logs/finish.log
	$(PYTHON) flow/kit/fit_layer_rc.py --nets $(SLICE)/reports/net_rc.csv --kit-rc $(KIT_DIR)/layer_rc.tcl flow/kit/layer_rc_fit.tcl \
	  --out $(SLICE)/reports/layer_rc_fit.txt 2>&1 | tee $(SLICE)/logs/layer_rc_fit.log

# Slice GDS, streamed by KLayout with the kit's layer map
gds-slice: $(SLICE)/final/rte_slice.gds

$(SLICE)/gds.sum: $(SLICE)/port_eco.sum FORCE
	$(call stamp,$(SLICE)/port_eco.sum flow/stream.py,$(PLATFORM_DIR))

$(SLICE)/final/rte_slice.gds: $(SLICE)/gds.sum $(SLICE)/port_eco.odb
	kit_files() { echo "source $(abspath $(KIT)); puts [concat $$1]" | tclsh; }; \
	$(TIMED) klayout -zz -r flow/stream.py \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(SLICE)/final/rte_slice.def \
	  -rd design=rte_slice \
	  -rd lefs="$$(kit_files '$$kit(tech_lef) $$kit(cell_lefs) $$kit(macro_lefs)')" \
	  -rd gds_files="$$(kit_files '$$kit(gds)')" \
	  -rd allow_empty='fakeram_.*' \
	  -rd out=$@ 2>&1 | tee $(SLICE)/logs/stream.log

# Routed slice views for the top (flow/top.mk writes them)
views-slice: slice-views

# Slice back end from the placement to GDS and views
backend-slice: finish-slice gds-slice views-slice image-route-slice

# Top synthesis, with the slice as a black box
synth-top: $(TOP)/synth/rte_top.v

$(TOP)/synth.sum: $(KIT_DIR)/kit.sum FORCE
	$(call stamp,$(KIT_DIR)/kit.sum $(TOP_RTL) flow/synth.tcl flow/margins.tcl,$(TOP_RTL) $(CLOCK_PERIOD_PS))

$(TOP)/synth/rte_top.v: $(TOP)/synth.sum $(KIT)
	@mkdir -p $(@D) $(TOP)/logs
	DESIGN=rte_top BLACKBOXES=rte_slice RTL_FILES="$(TOP_RTL)" KIT=$(KIT) OUT_DIR=$(@D) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(TIMED) $(YOSYS) -q -l $(TOP)/logs/synth.log -c flow/synth.tcl

# Correlation tables of each level from the reports of a routed run, committed in runs/correlation
#
# Name the run that the reports come from, for example
# make correlation-slice SLICE_RUN='slice back end 10'.
CORRELATION_DIR := runs/correlation

.PHONY: correlation-slice correlation-top
correlation-slice: $(KIT)
	@test -n "$(SLICE_RUN)" || { echo "correlation-slice: name the run of $(SLICE)/reports with SLICE_RUN"; exit 1; }
	$(PYTHON) scripts/correlation_tables.py --title Slice --run "$(SLICE_RUN)" --reports $(SLICE)/reports \
	  --layer-rc $(KIT_DIR)/layer_rc.tcl flow/kit/layer_rc_fit.tcl --out $(CORRELATION_DIR)/rte_slice.rst

correlation-top: $(KIT)
	@test -n "$(TOP_RUN)" || { echo "correlation-top: name the run of $(TOP)/reports with TOP_RUN"; exit 1; }
	$(PYTHON) scripts/correlation_tables.py --title Top --run "$(TOP_RUN)" --reports $(TOP)/reports \
	  --layer-rc $(KIT_DIR)/layer_rc.tcl flow/kit/layer_rc_fit.tcl --out $(CORRELATION_DIR)/rte_top.rst

# Where the estimate and the extraction part on the slice's correlation
# misses: the worst path to each missed endpoint on the global routes and on
# the extraction of the route, split into each net's wire delay
.PHONY: correlation-paths-slice
correlation-paths-slice: $(KIT)
	awk -F'\t' '!/^#/ && ($$4 > 25 || $$4 < -25) {print $$1}' $(SLICE)/reports/correlation_endpoints.tsv > $(SLICE)/reports/correlation_misses.txt
	@test -s $(SLICE)/reports/correlation_misses.txt || { echo "correlation-paths-slice: no missed endpoint in $(SLICE)/reports"; exit 1; }
	rm -rf $(SLICE)/correlation_paths
	$(SLICE_ENV) SIDE=grt ENDPOINTS=$(SLICE)/reports/correlation_misses.txt OUT_DIR=$(SLICE)/correlation_paths \
	  openroad -no_init -no_splash -threads 1 -exit scripts/correlation_paths.tcl > $(SLICE)/logs/correlation_paths_grt.log 2>&1 & grt=$$!; \
	$(SLICE_ENV) SIDE=rcx ENDPOINTS=$(SLICE)/reports/correlation_misses.txt OUT_DIR=$(SLICE)/correlation_paths \
	  openroad -no_init -no_splash -threads 1 -exit scripts/correlation_paths.tcl > $(SLICE)/logs/correlation_paths_rcx.log 2>&1 & rcx=$$!; \
	wait $$grt && wait $$rcx
	$(PYTHON) scripts/correlation_paths.py $(SLICE)/correlation_paths

# Pre-route RC fit from a routed slice, committed in flow/kit/layer_rc_fit.tcl
#
# The estimate's networks come from the build's global routes and the
# extraction from its routed database before the ECO. Name the run, for
# example make layer-rc-fit-slice SLICE_RUN='slice back end 13'.
.PHONY: layer-rc-fit-slice
layer-rc-fit-slice: $(KIT)
	@test -n "$(SLICE_RUN)" || { echo "layer-rc-fit-slice: name the run of $(SLICE) with SLICE_RUN"; exit 1; }
	$(SLICE_ENV) ESTIMATE_DIR=$(SLICE)/estimates $(OPENROAD) flow/kit/write_estimates.tcl 2>&1 | tee $(SLICE)/logs/write_estimates.log
	$(PYTHON) flow/kit/fit_layer_rc.py --nets $(SLICE)/reports/net_rc.csv --kit-rc $(KIT_DIR)/layer_rc.tcl flow/kit/layer_rc_fit.tcl \
	  --estimates $(SLICE)/estimates --extracted $(SLICE)/route.spef --out $(SLICE)/reports/layer_rc_fit_estimate.txt \
	  --tcl flow/kit/layer_rc_fit.tcl --source "$(SLICE_RUN)" 2>&1 | tee $(SLICE)/logs/layer_rc_fit_estimate.log

# Protocol models
model:
	$(MAKE) -C model run

# Flow check for every landing: the slice through global placement. The
# stages stop on an SDC warning, an unconstrained endpoint, an illegal macro
# and an unconnected supply.
ci-flow: place-global-slice

clean:
	rm -rf $(KIT_DIR) $(SLICE) $(TOP)

FORCE:

include flow/top.mk
include flow/checks.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Every level to GDS and views, then signoff on each level and the project's own checks
#
# The slice's sign-off runs beside the top's back end, each on its own cores:
# SIGNOFF_JOBS for the slice's checks and TOP_THREADS or TOP_ROUTE_THREADS
# for the top's stages, which together must not pass the machine's cores.
# Each level's figures go to runs/signoff.csv; SIGNOFF_RELEASE=1 judges each
# level against signoff's release bars and that record instead.
SIGNOFF_JOBS ?= 4
.PHONY: signoff signoff-slice-level
signoff:
	rm -f build/signoff_all/slice.result
	$(MAKE) backend-slice
	$(MAKE) -j 2 signoff-slice-level backend-top
	CORES=$(THREADS) bash scripts/signoff.sh top

signoff-slice-level: backend-slice
	CORES=$(SIGNOFF_JOBS) bash scripts/signoff.sh slice
