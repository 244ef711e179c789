# ECO sources

# The frozen sources stay as they are. Each ECO is applied to a copy in
# build/eco1 or build/eco2, and ECO 2 starts from the copy of ECO 1.
ECO_FROZEN := $(shell find rtl tb tests -type f 2>/dev/null)
ECO_PATCH := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

# Apply one step's patches to its copy
# $(1) step (eco1 or eco2). The RTL patch must exist, and the bench patch is applied when present.
define eco_apply
	@echo "eco: $(1): applying eco/$(1)/rtl.patch"
	@test -f eco/$(1)/rtl.patch || { echo "eco: $(1): eco/$(1)/rtl.patch is missing"; exit 1; }
	@$(ECO_PATCH) -d build/$(1) -i $(CURDIR)/eco/$(1)/rtl.patch \
	  || { echo "eco: $(1): FAILED, eco/$(1)/rtl.patch does not apply"; exit 1; }
	@if [ -f eco/$(1)/tb.patch ]; then \
	  echo "eco: $(1): applying eco/$(1)/tb.patch"; \
	  $(ECO_PATCH) -d build/$(1) -i $(CURDIR)/eco/$(1)/tb.patch \
	    || { echo "eco: $(1): FAILED, eco/$(1)/tb.patch does not apply"; exit 1; }; \
	else \
	  echo "eco: $(1): no eco/$(1)/tb.patch, the bench is copied unchanged"; \
	fi
endef

.PHONY: eco-sources eco1-sources eco2-sources eco-synth-check clean-eco-sources

eco-sources: build/eco1/sources.done build/eco2/sources.done

eco1-sources: build/eco1/sources.done

eco2-sources: build/eco2/sources.done

# Copy the frozen sources and apply ECO 1
build/eco1/sources.done: $(ECO_FROZEN) $(wildcard eco/eco1/*.patch)
	@rm -rf build/eco1
	@mkdir -p build/eco1
	@cp -r rtl tb tests build/eco1/
	$(call eco_apply,eco1)
	@touch $@

# Copy ECO 1 and apply ECO 2
build/eco2/sources.done: build/eco1/sources.done $(wildcard eco/eco2/*.patch)
	@rm -rf build/eco2
	@mkdir -p build/eco2
	@cp -r build/eco1/rtl build/eco1/tb build/eco1/tests build/eco2/
	$(call eco_apply,eco2)
	@touch $@

# Elaborate and synthesize each revision with Yosys, and count cells and flops
ECO_SYNTH := build/eco-synth

eco-synth-check: eco-sources
	@mkdir -p $(ECO_SYNTH)
	@for step in base eco1 eco2; do \
	  if [ $$step = base ]; then root=.; else root=build/$$step; fi; \
	  files=$$(python3 -c 'import json,sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' design.json $$root); \
	  echo "eco: synthesizing $$step"; \
	  yosys -q -l $(ECO_SYNTH)/$$step.log \
	    -p "read_slang --top lltx $$files tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_64x256.sv --blackboxed-module ICGx1_ASAP7_75t_L --blackboxed-module fakeram7_64x256" \
	    -p "synth -flatten -top lltx" \
	    -p "tee -q -o $(ECO_SYNTH)/$$step.stat stat" > /dev/null \
	    || { echo "eco: $$step FAILED to synthesize, see $(ECO_SYNTH)/$$step.log"; exit 1; }; \
	  cells=$$(awk '/ cells$$/ {print $$1}' $(ECO_SYNTH)/$$step.stat); \
	  flops=$$(awk '/\$$_(S?DFF|DFFE)/ {n += $$1} END {print n}' $(ECO_SYNTH)/$$step.stat); \
	  echo "eco: $$step: $$cells cells, $$flops flops"; \
	done

clean-eco-sources:
	rm -rf build/eco1 build/eco2 $(ECO_SYNTH)
