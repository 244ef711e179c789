# Protocol models and reference model

MODEL_BUILD := build/model
MURPHI := model/murphi
RUMUR_THREADS := 4
LATENCY_CYCLES := 300000

# Generate, compile and run one Murphi model
# $(1) run name, $(2) model file, $(3) sed edits, $(4) threads, $(5) expected text ("No error found" to pass)
define murphi_run
	@echo "model: $(1) (expect: $(5))"
	@sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	@if [ "$(3)" != "-e ''" ] && cmp -s $(2) $(MODEL_BUILD)/$(1).m; then \
	  echo "model: $(1) FAILED, its edits matched nothing"; exit 1; fi
	@rumur --quiet --threads $(4) --deadlock-detection stuck --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@timeout 300 $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $(1) FAILED, ran past 300 s"; exit 1; fi; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/model: $(1): /'; \
	  if [ "$(5)" = "No error found" ]; then \
	    if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	      grep -m3 -E "failed|violated|undefined|error" $(MODEL_BUILD)/$(1).log; \
	      echo "model: $(1) FAILED, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	  elif [ $$status -eq 0 ] || ! grep -q "$(5)" $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1) FAILED, the seeded fault was not reported as: $(5)"; exit 1; \
	  fi
	@echo "model: $(1) ok"
endef

BUG = -e 's/^  BUG: 0;/  BUG: $(1);/'
LIVE_N0 = -e 's/^  FREE_RETURN: 1;/  FREE_RETURN: 0;/' -e 's/^  ACK_DELAY: 1;/  ACK_DELAY: 5;/'
LIVE_N3 = -e 's/^  FREE_RETURN: 1;/  FREE_RETURN: 0;/' -e 's/^  ACK_DELAY: 1;/  ACK_DELAY: 2;/' -e 's/^  HEADROOM: 0;/  HEADROOM: 3;/'
LIVE_N4 = -e 's/^  FREE_RETURN: 1;/  FREE_RETURN: 0;/' -e 's/^  HEADROOM: 0;/  HEADROOM: 4;/'

# Revisions, with the cuts that the pipeline model states
ECO1 = -e 's/^  REVISION: BASE;/  REVISION: ECO1;/' -e 's/^  GROUP: 1;/  GROUP: 4;/' -e 's/^  KINDS: 1;/  KINDS: 2;/' -e 's/^  SKP_INTERVAL: 2;/  SKP_INTERVAL: 0;/'
ECO2_WRITES = -e 's/^  REVISION: BASE;/  REVISION: ECO2;/' -e 's/^  HEADROOM_WRITES: 0;/  HEADROOM_WRITES: 4;/' -e 's/^  READY_SLOTS: 6;/  READY_SLOTS: 1;/' -e 's/^  SKP_INTERVAL: 2;/  SKP_INTERVAL: 0;/'
ECO2_LIVE = -e 's/^  REVISION: BASE;/  REVISION: ECO2;/' -e 's/^  GROUP: 1;/  GROUP: 4;/' -e 's/^  KINDS: 1;/  KINDS: 2;/' -e 's/^  SLOTS: 2;/  SLOTS: 6;/'

.PHONY: model model-messages model-pipeline model-reference model-eco

model: model-reference model-eco model-messages model-pipeline
	@echo "model: all models passed"

model-reference:
	@mkdir -p $(MODEL_BUILD)
	python3 model/lltx_model.py --check
	@echo "model: seeding a wrong FEC generator into a copy of the reference model"
	@sed 's/r0 = gf_mul(0x02, feedback)/r0 = gf_mul(0x04, feedback)/' model/lltx_model.py > $(MODEL_BUILD)/lltx_model_fault.py
	@if python3 $(MODEL_BUILD)/lltx_model_fault.py --check > $(MODEL_BUILD)/lltx_model_fault.log 2>&1; then \
	  echo "model: reference self-check missed the seeded fault"; exit 1; fi
	@grep -q "AssertionError" $(MODEL_BUILD)/lltx_model_fault.log
	@echo "model: reference self-check rejects the seeded fault"
	python3 model/lltx_model.py --latency $(LATENCY_CYCLES) --seed 1
	@echo "model: seeding ready with one free entry into a copy of the reference model"
	@sed 's/^READY_FREE = 2$$/READY_FREE = 1/' model/lltx_model.py > $(MODEL_BUILD)/lltx_model_ready1.py
	@grep -q "^READY_FREE = 1$$" $(MODEL_BUILD)/lltx_model_ready1.py
	@if python3 $(MODEL_BUILD)/lltx_model_ready1.py --latency $(LATENCY_CYCLES) --seed 1 > $(MODEL_BUILD)/lltx_model_ready1.log 2>&1; then \
	  echo "model: latency stress missed the seeded fault"; exit 1; fi
	@grep "slots checked" $(MODEL_BUILD)/lltx_model_ready1.log
	@grep -q "worst latency 10 cycles" $(MODEL_BUILD)/lltx_model_ready1.log
	@echo "model: latency stress rejects the seeded fault"

# Run a seeded copy of the reference model that must fail
# $(1) run name, $(2) sed edit, $(3) model arguments, $(4) expected text
define model_fault
	@echo "model: seeding $(1) into a copy of the reference model"
	@sed $(2) model/lltx_model.py > $(MODEL_BUILD)/lltx_model_$(1).py
	@if cmp -s model/lltx_model.py $(MODEL_BUILD)/lltx_model_$(1).py; then \
	  echo "model: the edit for $(1) matched nothing"; exit 1; fi
	@if python3 $(MODEL_BUILD)/lltx_model_$(1).py $(3) > $(MODEL_BUILD)/lltx_model_$(1).log 2>&1; then \
	  echo "model: $(1) was not caught"; exit 1; fi
	@grep -q "$(4)" $(MODEL_BUILD)/lltx_model_$(1).log || { echo "model: $(1) failed without: $(4)"; exit 1; }
	@echo "model: $(1) caught"
endef

# Split slot always idle (ECO 1) and headroom N (ECO 2)
model-eco:
	@mkdir -p $(MODEL_BUILD)
	python3 model/lltx_model.py --check --revision eco1
	$(call model_fault,split_used,-e 's/self.split_idle = revision != "base"/self.split_idle = False/',--check --revision eco1,AssertionError)
	python3 model/lltx_model.py --check --revision eco2
	$(call model_fault,empty_headroom_plus_two,-e 's/self.empty_free = max(headroom, EMPTY_FREE)/self.empty_free = headroom + 2/',--check --revision eco2,AssertionError)
	$(call model_fault,ready_not_numbering,-e 's/if self.revision == "eco2" and self.slot_ready:/if False:/',--check --revision eco2,AssertionError)
	python3 model/lltx_model.py --latency $(LATENCY_CYCLES) --seed 1 --revision eco2 --retune 200
	python3 model/lltx_model.py --latency $(LATENCY_CYCLES) --seed 1 --revision eco2 --headroom 11
	$(call model_fault,ready_not_numbering_stress,-e 's/if self.revision == "eco2" and self.slot_ready:/if False:/',--latency $(LATENCY_CYCLES) --seed 1 --revision eco2 --retune 200,worst latency 10 cycles)

model-messages:
	@mkdir -p $(MODEL_BUILD)
	$(call murphi_run,messages,$(MURPHI)/replay_messages.m,-e '',$(RUMUR_THREADS),No error found)
	$(call murphi_run,messages_ack_frees_extra,$(MURPHI)/replay_messages.m,$(call BUG,1),1,entry freed before the receiver accepted it)
	$(call murphi_run,messages_nak_frees_named,$(MURPHI)/replay_messages.m,$(call BUG,2),1,entry freed before the receiver accepted it)
	$(call murphi_run,messages_end_at_nak,$(MURPHI)/replay_messages.m,$(call BUG,3),1,beyond the replay's end)
	$(call murphi_run,messages_write_at_numbering,$(MURPHI)/replay_messages.m,$(call BUG,4),1,flit ahead of the expected one)
	$(call murphi_run,messages_nak_lost_in_replay,$(MURPHI)/replay_messages.m,$(call BUG,5),1,every flit is delivered and freed\" violated)
	$(call murphi_run,messages_entry_from_seq,$(MURPHI)/replay_messages.m,$(call BUG,6),1,read of undefined value)
	$(call murphi_run,messages_nak_next_ignored,$(MURPHI)/replay_messages.m,$(call BUG,7),1,every flit is delivered and freed\" violated)
	$(call murphi_run,messages_nak_ahead,$(MURPHI)/replay_messages.m,$(call BUG,8),1,Nak outside the window and not the number after it)

model-pipeline:
	@mkdir -p $(MODEL_BUILD)
	$(call murphi_run,pipeline,$(MURPHI)/replay_pipeline.m,-e '',$(RUMUR_THREADS),No error found)
	$(call murphi_run,pipeline_headroom0,$(MURPHI)/replay_pipeline.m,$(LIVE_N0),$(RUMUR_THREADS),No error found)
	$(call murphi_run,pipeline_headroom3,$(MURPHI)/replay_pipeline.m,$(LIVE_N3),$(RUMUR_THREADS),No error found)
	$(call murphi_run,pipeline_late_hold,$(MURPHI)/replay_pipeline.m,$(call BUG,1),1,SRAM pair read and written in one cycle)
	$(call murphi_run,pipeline_read_not_repeated,$(MURPHI)/replay_pipeline.m,$(call BUG,3),1,replayed beat differs from the stored flit)
	$(call murphi_run,pipeline_late_first_read,$(MURPHI)/replay_pipeline.m,$(call BUG,4),1,empty lane word outside a replay start)
	$(call murphi_run,pipeline_ready_ignored,$(MURPHI)/replay_pipeline.m,$(call BUG,5),1,live beat lost or repeated)
	$(call murphi_run,pipeline_skp_no_hold,$(MURPHI)/replay_pipeline.m,$(call BUG,6),1,live beat lost or repeated)
	$(call murphi_run,pipeline_headroom3_number_all,$(MURPHI)/replay_pipeline.m,$(LIVE_N3) $(call BUG,2),1,slot_ready rises\" violated)
	$(call murphi_run,pipeline_eco1,$(MURPHI)/replay_pipeline.m,$(ECO1),$(RUMUR_THREADS),No error found)
	$(call murphi_run,pipeline_eco2,$(MURPHI)/replay_pipeline.m,$(ECO2_WRITES),$(RUMUR_THREADS),No error found)
	$(call murphi_run,pipeline_eco2_headroom0,$(MURPHI)/replay_pipeline.m,$(ECO2_LIVE) $(LIVE_N0),$(RUMUR_THREADS),No error found)
	$(call murphi_run,pipeline_eco2_headroom3,$(MURPHI)/replay_pipeline.m,$(ECO2_LIVE) $(LIVE_N3),$(RUMUR_THREADS),No error found)
	$(call murphi_run,pipeline_eco2_headroom4,$(MURPHI)/replay_pipeline.m,$(ECO2_LIVE) $(LIVE_N4),$(RUMUR_THREADS),No error found)
	$(call murphi_run,pipeline_eco1_split_taken,$(MURPHI)/replay_pipeline.m,$(ECO1) $(call BUG,7),1,data in the split position)
	$(call murphi_run,pipeline_eco1_ready_at_seven,$(MURPHI)/replay_pipeline.m,$(ECO1) -e 's/^  READY_SLOTS: 6;/  READY_SLOTS: 7;/',1,slot queue overflow)
	$(call murphi_run,pipeline_eco2_number_above_headroom,$(MURPHI)/replay_pipeline.m,$(ECO2_WRITES) $(call BUG,8),1,slot_ready set over an idle flit)
	$(call murphi_run,pipeline_eco2_ready_not_numbering,$(MURPHI)/replay_pipeline.m,$(ECO2_WRITES) $(call BUG,9),1,slot accepted at the start of an idle flit)
	$(call murphi_run,pipeline_eco2_headroom_no_floor,$(MURPHI)/replay_pipeline.m,$(ECO2_WRITES) $(call BUG,10),1,flit numbered with no free entry)
	$(call murphi_run,pipeline_eco2_waiting_not_numbered,$(MURPHI)/replay_pipeline.m,$(ECO2_WRITES) $(call BUG,11),1,queued slot waits behind an idle flit)
	$(call murphi_run,pipeline_eco2_headroom3_number_all,$(MURPHI)/replay_pipeline.m,$(ECO2_LIVE) $(LIVE_N3) $(call BUG,2),1,slot_ready rises\" violated)
