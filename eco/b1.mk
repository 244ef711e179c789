# Revision B1: a metal-only change to stepping B

# Stepping B's sources (the ECO revision's patched copy) with B1's patches
.PHONY: b1-sources b1-bench build/b1/sources.done
build/b1/sources.done: export STAMP_DIR := $(CURDIR)/build/flow/stamps

b1-sources: build/b1/sources.done

build/b1/sources.done: build/eco2/sources.done
	@$(STAGE) b1-sources $@ '$(call eco_copy,b1,build/eco2)' \
	  $(ECO_FROZEN) eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch) eco/eco2/rtl.patch $(wildcard eco/eco2/tb.patch) \
	  eco/b1/rtl.patch $(wildcard eco/b1/tb.patch)

# Function checks of B1's sources
b1-bench: b1-sources
	signoff run signoff/lltx_b1.toml --only lock,design,bench,coverage,mutants --out build/signoff-b1-bench -v

# Show that B1's bench fails on the RTL before the change, whose STATUS[7]
# reads 0: the bench of B1's sources on the ECO revision's RTL, in a
# configuration of its own under build/b1-bench-bad
.PHONY: b1-bench-bad
b1-bench-bad: b1-sources
	@python3 flow/b1_bench_bad.py eco/b1/design.json signoff/lltx_b1.toml build/b1-bench-bad
	@if cmp -s build/b1/rtl/cfg_regs.sv build/eco2/rtl/cfg_regs.sv; then echo "eco: b1: the RTL before the change equals B1's"; exit 1; fi
	@if signoff run build/b1-bench-bad/lltx.toml --only design,bench --out build/signoff-b1-bench-bad -j 4 -v > build/b1-bench-bad/signoff.log 2>&1; then \
	  tail -20 build/b1-bench-bad/signoff.log; echo "eco: b1: B1's bench passed the RTL before the change"; exit 1; \
	elif ! grep -q "fail run/.*STATUS headroom_seen" build/b1-bench-bad/signoff.log; then \
	  tail -40 build/b1-bench-bad/signoff.log; echo "eco: b1: B1's bench failed, but not on the flag"; exit 1; \
	else \
	  grep -c "fail run/.*STATUS headroom_seen" build/b1-bench-bad/signoff.log | sed 's/^/eco: b1: runs failing on the flag: /'; \
	  echo "eco: b1: B1's bench fails on the RTL before the change, as it must"; \
	fi

# Resynthesis of B1's RTL with stepping B's flow settings
.PHONY: b1-synth
b1-synth: b1-sources
	@$(STAGE) b1-synth build/b1/synth/resynth.v \
	  'rm -rf build/b1/synthflow && cd build/b1 && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/b.mk WORK_HOME=$(CURDIR)/build/b1/synthflow DONT_USE_CELLS="$(SYNTH_DONT_USE)" LLTX_RTL="$(LLTX_RTL)" do-yosys-canonicalize do-yosys > synth.log 2>&1 && mkdir -p synth && cp synthflow/results/asap7/lltx/base/1_2_yosys.v synth/resynth.v' \
	  $(addprefix build/b1/,$(LLTX_RTL)) flow/config.mk flow/b.mk flow/b_clock.mk $(SDC)

# The start: stepping B's final database as make b-final builds it, which
# must be run B7's, since B1's metal must fit stepping B's base layers
B_RESULTS := build/b/flow/results/asap7/lltx/base
B1_LAYOUT := build/b1/layout
B7_FINAL_SHA256 := f7054e699e0245207a52f646281b9ce9bf11336c40434613ed70c80d8e2bfa2b

.PHONY: b1-start b1-netlist b1-netlist-prove-bad b1-patch b1-prove-bad b1-route b1-final b1
b1-start: b-final
	@sum=$$(sha256sum $(B_RESULTS)/6_final.odb | cut -d' ' -f1); \
	if [ "$$sum" = "$(B7_FINAL_SHA256)" ]; then \
	  echo "b1: the start $(B_RESULTS)/6_final.odb equals run B7's final database (SHA-256 $$sum)"; \
	else \
	  echo "b1: FAILED, the start $(B_RESULTS)/6_final.odb has SHA-256 $$sum, run B7's is $(B7_FINAL_SHA256)"; exit 1; \
	fi

# Step netlist: stepping B's synthesized netlist with the change's cells,
# compared with the resynthesis on random patterns and proved equal to it
# on the points that read a changed cell
b1-netlist: b1-synth b-synth
	@$(STAGE) b1-netlist build/b1/synth/1_2_yosys.v \
	  'python3 flow/eco_spares.py netlist eco/b1/change.sv $(B_RESULTS)/1_2_yosys.v build/b1/synth/1_2_yosys.v && ECO_CHECK=1 ECO_STEP=check ECO_BASE_NETLIST=build/b1/synth/1_2_yosys.v ECO_NEW_NETLIST=build/b1/synth/resynth.v ECO_START_ODB=build/b1/synth/1_2_yosys.v ECO_OUT_ODB=none ECO_NETS=none ECO_REPORT=none $(ECO_PYTHON) flow/eco_patch.py | grep "^eco_patch" && ECO_PROVE_START=$(B_RESULTS)/1_2_yosys.v python3 flow/eco_prove.py build/b1/synth/resynth.v build/b1/synth/1_2_yosys.v build/b1/synth/prove' \
	  eco/b1/change.sv $(B_RESULTS)/1_2_yosys.v build/b1/synth/resynth.v flow/eco_spares.py flow/eco_patch.py flow/eco_prove.py flow/eco_netlist.py

# Show that the netlist proof fails on a damaged step netlist, with the flag
# register's data pin on the inverted next state
b1-netlist-prove-bad: b1-netlist
	@sed 's/\.D(b1_next)/.D(b1_set_or_keep_n)/' build/b1/synth/1_2_yosys.v > build/b1/synth/damaged.v
	@if cmp -s build/b1/synth/1_2_yosys.v build/b1/synth/damaged.v; then echo "eco: b1: the damage was not applied"; exit 1; fi
	@if ECO_PROVE_START=$(B_RESULTS)/1_2_yosys.v python3 flow/eco_prove.py build/b1/synth/resynth.v build/b1/synth/damaged.v build/b1/synth/prove_bad > build/b1/synth/prove_bad.log 2>&1; then \
	  cat build/b1/synth/prove_bad.log; echo "eco: b1: the netlist proof passed a damaged step netlist"; exit 1; \
	elif ! grep -q "FAIL: the netlists differ" build/b1/synth/prove_bad.log; then \
	  cat build/b1/synth/prove_bad.log; echo "eco: b1: the netlist proof failed, but not on the damage"; exit 1; \
	else \
	  tail -1 build/b1/synth/prove_bad.log; echo "eco: b1: the netlist proof fails on the damaged step netlist, as it must"; \
	fi

# Patch: the change on stepping B's spare cells, by connections alone, and
# the proof that the patched database's netlist equals the step netlist
b1-patch: b1-netlist b1-start
	@mkdir -p $(B1_LAYOUT)
	@$(STAGE) b1-patch $(B1_LAYOUT)/patched.odb \
	  '$(ECO_PYTHON) flow/eco_spares.py layout eco/b1/change.sv $(B_RESULTS)/6_final.odb $(B1_LAYOUT)/patched.odb $(B1_LAYOUT)/patched.v $(B1_LAYOUT)/nets.txt $(B1_LAYOUT)/patch.rpt > $(B1_LAYOUT)/patch.log 2>&1 && grep "^eco_spares" $(B1_LAYOUT)/patch.log && python3 flow/eco_prove.py build/b1/synth/1_2_yosys.v $(B1_LAYOUT)/patched.v $(B1_LAYOUT)/prove' \
	  build/b1/synth/1_2_yosys.v eco/b1/change.sv $(B_RESULTS)/6_final.odb flow/eco_spares.py flow/eco_prove.py flow/eco_netlist.py

# Show that the proof fails on a damaged copy, with the flag register's
# data pin on the inverted next state
b1-prove-bad: b1-patch
	@sed 's/\.D(b1_next)/.D(b1_set_or_keep_n)/' $(B1_LAYOUT)/patched.v > $(B1_LAYOUT)/patched_bad.v
	@if cmp -s $(B1_LAYOUT)/patched.v $(B1_LAYOUT)/patched_bad.v; then echo "eco: b1: the damage was not applied"; exit 1; fi
	@if python3 flow/eco_prove.py build/b1/synth/1_2_yosys.v $(B1_LAYOUT)/patched_bad.v $(B1_LAYOUT)/prove_bad > $(B1_LAYOUT)/prove_bad.log 2>&1; then \
	  cat $(B1_LAYOUT)/prove_bad.log; echo "eco: b1: the proof passed a damaged netlist"; exit 1; \
	elif ! grep -q "FAIL: the netlists differ" $(B1_LAYOUT)/prove_bad.log; then \
	  cat $(B1_LAYOUT)/prove_bad.log; echo "eco: b1: the proof failed, but not on the damage"; exit 1; \
	else \
	  tail -1 $(B1_LAYOUT)/prove_bad.log; echo "eco: b1: the proof fails on the damaged netlist, as it must"; \
	fi

# Route the changed nets on M1 to M7 with every other wire held
b1-route: b1-patch
	@$(STAGE) b1-route $(B1_LAYOUT)/routed.odb \
	  'ECO_ROUTE_INPUT=$(B1_LAYOUT)/patched.odb ECO_ROUTE_NETS=$(B1_LAYOUT)/nets.txt ECO_ROUTE_OUTPUT=$(B1_LAYOUT)/routed.odb ECO_ROUTE_WORK=$(B1_LAYOUT)/route ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) ECO_ROUTE_HOLD=fixed $(OPENROAD) -threads $(ECO_ROUTE_THREADS) flow/eco_route.tcl > $(B1_LAYOUT)/route.log 2>&1 && grep "^ECO route" $(B1_LAYOUT)/route.log' \
	  $(B1_LAYOUT)/patched.odb $(B1_LAYOUT)/nets.txt flow/eco_route.tcl flow/eco_route_lib.tcl

# Final database and GDS with stepping B's last stage. No flavor swap
# follows the route, and fill and filler cells stay as they are.
B1_RESULTS := build/b1/flow/results/asap7/lltx/base
b1-final: b1-route
	@$(STAGE) b1-final $(B1_LAYOUT)/6_final.gds \
	  'mkdir -p $(B1_RESULTS) && cp build/b/flow/outline.mk build/b1/flow/ && cp $(B1_LAYOUT)/routed.odb $(B1_RESULTS)/5_route.odb && cp $(B_RESULTS)/5_route.sdc $(B1_RESULTS)/5_route.sdc && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/b.mk WORK_HOME=$(CURDIR)/build/b1/flow ASAP7_USE_VT="LVT SLVT RVT" DONT_USE_CELLS="$(HOLD_DONT_USE) *_ASAP7_75t_R" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(B1_LAYOUT)/final.log 2>&1 && cp $(B1_RESULTS)/6_final.odb $(B1_RESULTS)/6_final.gds $(B1_LAYOUT)/' \
	  $(B1_LAYOUT)/routed.odb $(B_RESULTS)/5_route.sdc build/b/flow/outline.mk flow/config.mk flow/b.mk flow/b_clock.mk flow/final_pre.tcl

b1: b1-final

# Macros and supply shapes, M1 to M9, against the start
$(eval $(call eco_frozen_check,b1,$(B_RESULTS)/6_final.odb))

# Own checks on B1's final database: scan shift through every chain,
# four-state reset of B1's RTL, SLVT share and targets
.PHONY: b1-checks b1-worst-paths views-b1 signoff-b1
b1-checks: b1-final
	@$(MAKE) --no-print-directory checks CHECKS_RESULTS=$(B1_RESULTS) CHECKS_OUT=build/b1/checks \
	  CHECKS_DESIGN=eco/b1/design.json CHECKS_FLOORPLAN=$(B_RESULTS)/2_floorplan.odb

# Worst paths of B1's final database on the wires of its last sign-off run
b1-worst-paths:
	@$(MAKE) --no-print-directory worst-paths RESULTS=$(B1_RESULTS) WORST_SPEF=build/signoff/lltx_b1/parasitics WORST_OUT=build/b1/worst_paths

# Hand-off views of B1
VIEWS_B1 := build/views/b1
views-b1: b1-final
	RESULTS_DIR=$(B1_RESULTS) VIEW_DIR=$(VIEWS_B1) flow/views.sh

# Release sign-off of B1, with its frozen check's failing case and its own checks
signoff-b1: b1-frozen-bad b1-prove-bad views-b1
	signoff run signoff/lltx_b1.toml --release -j $(NUM_CORES) -v > build/signoff-b1.log 2>&1; status=$$?; \
	  tail -40 build/signoff-b1.log; \
	  $(MAKE) --no-print-directory b1-checks || status=1; \
	  $(MAKE) --no-print-directory b1-worst-paths || status=1; \
	  exit $$status

# Picture of the changed area for the run record
.PHONY: b1-picture
b1-picture: b1-final
	cd scripts && python3 change_image.py ../$(B1_LAYOUT)/6_final.odb ../runs/b1-change.png --window 186,44,236,66 \
	  --nets ../$(B1_LAYOUT)/nets.txt --width 1000 \
	  --used 'spare_mode_oai22x1_2,spare_mode_invx1_3,spare_mode_nor2x1_3,spare_mode_oai22x1_3,u_cfg_regs.headroom_seen$$_SDFFE_PN0P_' \
	  --pins 'u_cfg_regs.ack_rdata[7]$$_SDFF_PP0_'
