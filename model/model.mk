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

.PHONY: model model-messages model-pipeline model-reference

model: model-reference model-messages model-pipeline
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
