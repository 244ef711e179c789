# LLTX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export NUM_CORES
export TMPDIR := /tmp

# Flow variants. The base runs its stages in build/flow (make synth ...
# make final). Stepping B runs the same stages and scripts in build/b/flow
# (make b-synth ... make b-final), on the ECO revision's patched sources,
# with its own settings in flow/b.mk on top of the base's and the base's
# outline.
VARIANT ?= base
ifeq ($(VARIANT),base)
DESIGN_JSON ?= design.json
WORK := $(CURDIR)/build/flow
FLOW_CONFIG := flow/config.mk
FLOW_FILES := flow/config.mk
SOURCES_DONE :=
OUTLINE_COMMAND = RESULTS_DIR=$(RESULTS) OUTLINE=$(WORK)/outline.mk $(OPENROAD) flow/outline.tcl
OUTLINE_FILES = $(RESULTS)/1_synth.odb flow/outline.tcl
SIGNOFF_CONFIG := signoff/lltx.toml
EARLY_OUT := build/signoff-early
VARIANT_CTS_FILES :=
VARIANT_GRT_FILES :=
ORFS_LATE = $(ORFS)
ORFS_GRT = $(ORFS)
LATE_DONT_USE = $(HOLD_DONT_USE)
ROUTE_POST :=
VARIANT_ROUTE_FILES :=
PICTURES := runs/
else ifeq ($(VARIANT),b)
DESIGN_JSON := eco/eco2/design.json
WORK := $(CURDIR)/build/b/flow
FLOW_CONFIG := flow/b.mk
FLOW_FILES := flow/config.mk flow/b.mk
SOURCES_DONE := build/eco2/sources.done
OUTLINE_COMMAND = cp flow/b_outline.mk $(WORK)/outline.mk
OUTLINE_FILES := flow/b_outline.mk
SIGNOFF_CONFIG := signoff/lltx_b.toml
EARLY_OUT := build/signoff-b-early
VARIANT_CTS_FILES := flow/b_clock.mk flow/b_cts_pre.tcl flow/b_cts_post.tcl flow/b_clock_balance.tcl
# From global routing on, the RVT cells are read as well, for the power
# recovery at the end of global routing (flow/b_vt_recover.tcl); repair
# never picks them
VARIANT_GRT_FILES := flow/b_route_pre.tcl flow/b_vt_recover.tcl
ORFS_LATE = $(ORFS) ASAP7_USE_VT="LVT SLVT RVT"
ORFS_GRT = $(ORFS_LATE) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/b_route_pre.tcl POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/b_vt_recover.tcl
LATE_DONT_USE = $(HOLD_DONT_USE) *_ASAP7_75t_R
# After detailed routing, the LVT logic cells left over take their RVT twins
# where the extracted wires leave the slack (flow/b_vt_routed.tcl)
ROUTE_POST = && VT_INPUT=$(RESULTS)/5_route.odb VT_OUTPUT=$(RESULTS)/5_route.odb VT_WORK=$(WORK)/vt RESULTS_DIR=$(RESULTS) \
  $(OPENROAD) -threads 4 flow/b_vt_routed.tcl > $(WORK)/vt_routed.log 2>&1 && grep "^VT routed" $(WORK)/vt_routed.log
VARIANT_ROUTE_FILES := flow/b_vt_routed.tcl flow/eco_lib.tcl flow/setup.tcl
CHECKS_RESULTS := build/b/flow/results/asap7/lltx/base
CHECKS_OUT := build/b/checks
CHECKS_DESIGN := $(DESIGN_JSON)
WORST_SPEF := build/signoff/lltx_b/parasitics
GAP_SPEF := build/signoff/lltx_b/parasitics/SS.spef
WORST_OUT := build/b/worst_paths
PICTURES := runs/b-
else
$(error VARIANT is base or b, not $(VARIANT))
endif

# Flow tree, outside the sources
RESULTS := $(WORK)/results/asap7/lltx/base
REPORTS := $(WORK)/reports/asap7/lltx/base
export STAMP_DIR := $(WORK)/stamps

# RTL file list from design.json
export LLTX_ROOT := $(CURDIR)
export LLTX_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Keep DFFHQx4 out, since it has no scan twin. The platform sets the list
# outright, so it must be given on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Free the HB delay cells for hold repair from the clock tree on. The
# platform's *xp* pattern bars them, and without them the macros' write data
# took three to five buffers a pin.
HOLD_DONT_USE := *x1p*_ASAP7* *xp25_* *xp33_* *xp5_* *xp2_* *xp75_* INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* SDF* ICG* DFFHQx4_ASAP7*

# Map logic to LVT alone, so that repair moves only critical cells to SLVT
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(WORK)
STAGE := flow/stage.sh
OPENROAD := openroad -no_splash -exit
SDC := constraints/*.sdc

.PHONY: all synth outline floorplan place legal cts grt route final gds ci-flow check-flow check-floorplan check-floorplan-bad clean-flow

all: final

# Stepping B's stages and checks, such as make b-grt, b-final, b-checks and
# b-early, in build/b
b-%:
	@$(MAKE) --no-print-directory VARIANT=b $*

# Synthesis
synth: $(SOURCES_DONE)
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) not found"; exit 1; }
	@$(STAGE) synth $(RESULTS)/1_synth.odb \
	  '$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth' \
	  $(DESIGN_JSON) $(LLTX_RTL) $(SDC) $(FLOW_FILES)

# Outline: the base's is sized from its synthesized area, and stepping B
# keeps the base's
outline: synth
	@$(STAGE) outline $(WORK)/outline.mk \
	  '$(OUTLINE_COMMAND)' \
	  $(OUTLINE_FILES)

# Floorplan: outline, pins, scan flops, macros, taps and grid. The carried
# constraints are then written afresh on the scan netlist.
floorplan: outline
	@$(STAGE) floorplan $(RESULTS)/2_floorplan.odb \
	  '$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan && RESULTS_DIR=$(RESULTS) $(OPENROAD) flow/sdc_refresh.tcl' \
	  $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(WORK)/outline.mk $(FLOW_FILES) \
	  flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/sdc_refresh.tcl $(SDC)

# Global placement and scan stitching. The pins are fixed at the floorplan,
# so the stock pin placer is skipped.
place: floorplan
	@$(STAGE) place $(RESULTS)/3_3_place_gp.odb \
	  '$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io && cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb && $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_3_place_gp' \
	  $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW_FILES) flow/scan_stitch.tcl flow/scan_lib.tcl \
	  flow/clone_select.tcl flow/spares.tcl

# Repair and legalization
legal: place
	@$(STAGE) legal $(RESULTS)/3_place.odb \
	  '$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc' \
	  $(RESULTS)/3_3_place_gp.odb $(FLOW_FILES) flow/repair.mk flow/detail_place_pre.tcl

# Clock tree and the repair after it
cts: legal
	@$(STAGE) cts $(RESULTS)/4_cts.odb \
	  '$(ORFS) DONT_USE_CELLS="$(HOLD_DONT_USE)" do-4_1_cts do-4_cts' \
	  $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FLOW_FILES) flow/repair.mk flow/detail_place_pre.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/macro_clocks.tcl \
	  flow/scan_restitch.tcl flow/scan_lib.tcl $(SDC) $(VARIANT_CTS_FILES)

# Global routing and the repair after it
grt: cts
	@$(STAGE) grt $(RESULTS)/5_1_grt.odb \
	  '$(ORFS_GRT) DONT_USE_CELLS="$(LATE_DONT_USE)" do-5_1_grt' \
	  $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(FLOW_FILES) flow/repair.mk flow/route_pre.tcl $(VARIANT_GRT_FILES)

# Detailed routing, on all but one core of the machine. It takes about 100
# minutes and 27 GB, most of it in the first two iterations.
ROUTE_CORES ?= 14
route: grt
	@$(STAGE) route $(RESULTS)/5_route.odb \
	  '$(ORFS_LATE) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(LATE_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc$(ROUTE_POST)' \
	  $(RESULTS)/5_1_grt.odb $(FLOW_FILES) flow/repair.mk $(VARIANT_ROUTE_FILES)

# Final database and GDS
final: route
	@$(STAGE) final $(RESULTS)/6_final.gds \
	  '$(ORFS_LATE) DONT_USE_CELLS="$(LATE_DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds' \
	  $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FLOW_FILES) flow/final_pre.tcl

gds: final

# Checks on the globally placed database
check-flow: place
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) $(OPENROAD) flow/check_grid.tcl
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) $(OPENROAD) flow/check.tcl

check-floorplan: place
	RESULTS_DIR=$(RESULTS) $(OPENROAD) scripts/check_floorplan.tcl

# Show that the floorplan check fails on a damaged copy of the database
check-floorplan-bad: place
	RESULTS_DIR=$(RESULTS) DAMAGED=$(WORK)/damaged.odb $(OPENROAD) flow/damage.tcl
	@if RESULTS_DIR=$(RESULTS) PLACED=$(WORK)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(WORK)/damaged.log 2>&1; then \
	  cat $(WORK)/damaged.log; echo "check_floorplan passed a damaged database"; exit 1; \
	else \
	  grep -E "^FAIL" $(WORK)/damaged.log; \
	  grep -q "^FAIL macros:.*expected MX" $(WORK)/damaged.log && grep -q "^FAIL macros:.*outside the core" $(WORK)/damaged.log && \
	    grep -q "^FAIL spares: mode group.*farthest" $(WORK)/damaged.log && grep -q "^FAIL spares: ready group has 7 flops" $(WORK)/damaged.log || \
	    { echo "check_floorplan failed, but not on the damage"; exit 1; }; \
	  echo "check_floorplan failed on the damaged database, as it must"; \
	fi

ci-flow: check-flow check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(WORK)

# Protocol models, outside CI
include model/model.mk

# Project checks beside the sign-off command
include scripts/checks.mk

# ECO revisions: patched copies of the sources
include eco/eco.mk

# Revision B1 of stepping B
include eco/b1.mk

# Function checks of the sign-off command

.PHONY: bench mutants early ci signoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench -v

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants -v

# Function checks of each ECO step on its patched copy
.PHONY: eco-bench
eco-bench: eco-sources
	signoff run signoff/lltx_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco1-bench -v
	signoff run signoff/lltx_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco2-bench -v

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out $(EARLY_OUT) -v

# Continuous integration: function checks, the flow through global placement
# and the early sign-off of its database
ci:
	bash scripts/ci.sh

# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC,
# for the base, the ECO revision and stepping B
VIEWS_BASE := build/views/base
VIEWS_ECO := build/views/eco
ECO_LAYOUT := build/eco2/layout

VIEWS_B := build/views/b
B_LAYOUT := build/b/flow/results/asap7/lltx/base

.PHONY: views views-base views-eco views-b
views: views-base views-eco views-b views-b1

views-base: final
	RESULTS_DIR=$(RESULTS) VIEW_DIR=$(VIEWS_BASE) flow/views.sh

views-eco: eco2
	RESULTS_DIR=$(ECO_LAYOUT) VIEW_DIR=$(VIEWS_ECO) flow/views.sh

views-b: b-final
	RESULTS_DIR=$(B_LAYOUT) VIEW_DIR=$(VIEWS_B) flow/views.sh

# Pictures for the run records: congestion at global routing, the cells of
# the final database by unit, and the routed GDS on M4 to M7 (make
# b-pictures for stepping B)
.PHONY: pictures
pictures: final
	python3 scripts/congestion_image.py $(RESULTS)/5_1_grt.odb $(PICTURES)congestion.png
	python3 scripts/placement_image.py $(RESULTS)/6_final.odb $(PICTURES)layout.png
	python3 scripts/layout_image.py $(RESULTS)/6_final.gds $(PICTURES)routed.png --width 1200 --layers 40,50,60,70

# Workload power estimate of a stage's database, with the activity that the
# ECO revision's last sign-off run recorded (make b-power-estimate
# POWER_STAGE=4_cts for stepping B's clock tree stage)
POWER_STAGE ?= 5_1_grt
POWER_ACTIVITY ?= build/signoff/lltx_eco2/activity/activity.tcl

.PHONY: power-estimate
power-estimate:
	POWER_ODB=$(RESULTS)/$(POWER_STAGE).odb POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(WORK)/power/$(POWER_STAGE) \
	  $(OPENROAD) -threads 2 flow/power_estimate.tcl > $(WORK)/power_$(POWER_STAGE).log 2>&1 \
	  && sed -n '/^Workload power estimate/,/^total/p' $(WORK)/power_$(POWER_STAGE).log

# Estimate-to-extraction gap of slew and setup slack at SS: a global route
# of the flow's database with the flow's layer settings against the wires of
# the last sign-off run (make b-estimate-gap for stepping B). The repair
# margins in flow/repair.mk are derived from it.
GAP_SPEF ?= build/signoff/lltx/parasitics/SS.spef
GAP_DIR := $(WORK)/gap

.PHONY: estimate-gap
estimate-gap:
	@mkdir -p $(GAP_DIR)
	@GAP_ODB=$(RESULTS)/5_1_grt.odb GAP_OUT=$(GAP_DIR)/estimated.tsv $(OPENROAD) -threads 4 scripts/estimate_gap.tcl \
	  > $(GAP_DIR)/estimated.log 2>&1 & estimated=$$!; \
	GAP_ODB=$(RESULTS)/6_final.odb GAP_SPEF=$(GAP_SPEF) GAP_OUT=$(GAP_DIR)/extracted.tsv $(OPENROAD) -threads 2 scripts/estimate_gap.tcl \
	  > $(GAP_DIR)/extracted.log 2>&1; status=$$?; wait $$estimated || status=1; \
	grep -h "^estimate gap" $(GAP_DIR)/estimated.log $(GAP_DIR)/extracted.log; \
	[ $$status -eq 0 ] && python3 scripts/estimate_gap.py $(GAP_DIR)/estimated.tsv $(GAP_DIR)/extracted.tsv

# Worst setup and hold paths of the final database on the wires of its
# last sign-off run, one session a corner (make b-worst-paths for stepping B)
WORST_SPEF ?= build/signoff/lltx/parasitics
WORST_MODE ?= func
WORST_OUT ?= build/worst_paths

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_OUT)
	@for corner in SS TT FF; do \
	  PATH_SPEF=$(WORST_SPEF) PATH_MODE=$(WORST_MODE) PATH_CORNER=$$corner PATH_WORK=$(WORST_OUT)/$$corner RESULTS_DIR=$(RESULTS) \
	    $(OPENROAD) -threads 4 scripts/worst_paths.tcl > $(WORST_OUT)/$(WORST_MODE)_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in SS TT FF; do grep -E "^(worst paths: $(WORST_MODE)|FAIL)" $(WORST_OUT)/$(WORST_MODE)_$$corner.log; done; \
	exit $$status

# Release sign-off of every released configuration: the base with the
# project's own checks, then each ECO step with its own check of macros and
# supply shapes, then stepping B with the project's own checks, then
# revision B1 (eco/b1.mk). The release bars hold every figure to its record
# in runs/signoff.csv and the committed views to a fresh build.
.PHONY: signoff signoff-base signoff-eco1 signoff-eco2 signoff-b
signoff: signoff-base signoff-eco1 signoff-eco2 signoff-b signoff-b1

signoff-base: final views-base
	@mkdir -p build
	signoff run $(SIGNOFF_CONFIG) --release -j $(NUM_CORES) -v > build/signoff.log 2>&1; status=$$?; \
	  tail -40 build/signoff.log; \
	  $(MAKE) --no-print-directory checks || status=1; \
	  $(MAKE) --no-print-directory worst-paths || status=1; \
	  exit $$status

signoff-eco1: eco1-frozen-bad
	signoff run signoff/lltx_eco1.toml --release -j $(NUM_CORES) -v > build/signoff-eco1.log 2>&1; status=$$?; \
	  tail -40 build/signoff-eco1.log; exit $$status

signoff-eco2: eco2-frozen-bad views-eco
	signoff run signoff/lltx_eco2.toml --release -j $(NUM_CORES) -v > build/signoff-eco2.log 2>&1; status=$$?; \
	  tail -40 build/signoff-eco2.log; exit $$status

# Stepping B's frozen outline, pins and pin order are the base's final
# database's, which must be built first
signoff-b: views-b final
	signoff run signoff/lltx_b.toml --release -j $(NUM_CORES) -v > build/signoff-b.log 2>&1; status=$$?; \
	  tail -40 build/signoff-b.log; \
	  $(MAKE) --no-print-directory b-checks || status=1; \
	  $(MAKE) --no-print-directory b-worst-paths || status=1; \
	  exit $$status
