# ============================================================================
# model.mk : protocol model runs, outside CI
# ============================================================================

MODEL_OUT     := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc

# ============================================================================
# Runs
# ============================================================================

# Each run is: name, model, edits to its constants, deadlock mode, and either
# "pass" or the error that the edited model must report.

define model_run
$(MODEL_OUT)/$(1).result: model/$(2).m model/model.mk
	@mkdir -p $(MODEL_OUT)
	sed $(3) model/$(2).m > $(MODEL_OUT)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --value-type int32_t --deadlock-detection $(4) \
	  --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@rm -f $$@
	@start=$$$$(date +%s); \
	 timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; rc=$$$$?; \
	 seconds=$$$$(( $$$$(date +%s) - start )); \
	 states=$$$$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_OUT)/$(1).log | tail -1); \
	 if [ $$$$rc -eq 124 ]; then echo "$(1): FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	 if [ "$(5)" = pass ]; then \
	   if [ $$$$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	     echo "$(1): FAIL, see $(MODEL_OUT)/$(1).log"; exit 1; fi; \
	 else \
	   if [ $$$$rc -eq 0 ] || ! grep -Eq '$(5)' $(MODEL_OUT)/$(1).log; then \
	     echo "$(1): FAIL, the expected error was not reported"; exit 1; fi; \
	 fi; \
	 if [ "$(5)" = pass ]; then verdict="no error"; else verdict="expected error reported"; fi; \
	 echo "$(1): $$$$verdict,$$$$states, $$$$seconds s" | tee $$@
endef

MODEL_RUNS := transport transport_reorder transport_packets transport_single \
              transport_no_first_seq transport_no_rename \
              transport_no_stale_advance transport_queue_no_first_seq \
              pipeline_transmit pipeline_receive pipeline_forward \
              pipeline_retire pipeline_retire_total pipeline_retire_pair \
              pipeline_retire_nodes \
              pipeline_no_history pipeline_forward_two \
              pipeline_no_wait pipeline_wait_short pipeline_no_retire_forward \
              pipeline_no_entry_forward pipeline_stale_match pipeline_no_drain

set_constant = -e 's/^\(  $(1) *: \)[A-Za-z0-9_]*;/\1$(2);/'

TRANSMIT_MIX := $(call set_constant,RECEIVE_OPS,false) $(call set_constant,NODES,1) $(call set_constant,IN_FLIGHT,2) $(call set_constant,MAX_EXTRA,0)
RECEIVE_MIX  := $(call set_constant,TRANSMIT_OPS,false) $(call set_constant,IN_FLIGHT,2) $(call set_constant,MAX_EXTRA,0)
FORWARD_MIX  := $(call set_constant,TRANSMIT_OPS,false) $(call set_constant,NODES,1) $(call set_constant,MAX_EXTRA,0)

# Retirement queue runs: SEND, ACK with extra entries and empty slots.
RETIRE_MIX       := $(call set_constant,RECEIVE_OPS,false) $(call set_constant,NODES,1) $(call set_constant,IN_FLIGHT,1) $(call set_constant,MAX_COUNT,1)
RETIRE_TOTAL_MIX := $(call set_constant,RECEIVE_OPS,false) $(call set_constant,NODES,1) $(call set_constant,IN_FLIGHT,1) $(call set_constant,MAX_EXTRA,1) $(call set_constant,QUEUE_DEPTH,1)
RETIRE_PAIR_MIX  := $(call set_constant,RECEIVE_OPS,false) $(call set_constant,NODES,1) $(call set_constant,MAX_COUNT,1) $(call set_constant,MAX_EXTRA,1) $(call set_constant,QUEUE_DEPTH,1) $(call set_constant,DRAIN_LIMIT,1) $(call set_constant,IN_FLIGHT,2)
RETIRE_NODES_MIX := $(call set_constant,RECEIVE_OPS,false) $(call set_constant,IN_FLIGHT,1) $(call set_constant,MAX_COUNT,1) $(call set_constant,SEND_NODES,1)
RETIREMENT_FAULT := retirement outcome differs from the reference|completion of a free message|ID freed twice
ENTRY_FAULT      := ACK outcome differs from the reference|completion of a free message|ID freed twice

REORDER_SIZES := -e 's/^\(  ACK_CAPACITY *: \)1;/\12;/' -e 's/^\(  REPEATED_ENTRIES *: \)true;/\1false;/'
PACKET_SIZES  := -e 's/^\(  MAX_COUNT *: \)1;/\12;/' -e 's/^\(  DATA_CAPACITY *: \)2;/\11;/' -e 's/^\(  REPEATED_ENTRIES *: \)true;/\1false;/'
SINGLE_SIZES  := -e 's/^\(  ENTRIES *: \)3;/\11;/' -e 's/^\(  MAX_COUNT *: \)1;/\12;/' -e 's/^\(  ACK_CAPACITY *: \)1;/\12;/' -e 's/^\(  FOREIGN_SENDS *: \)1;/\10;/'
EARLY_COMPLETION := completion of data the peer has not received in order|total within delivered data|total beyond the packet count

$(eval $(call model_run,transport,transport,-e '',stuck,pass))
$(eval $(call model_run,transport_reorder,transport,$(REORDER_SIZES),stuck,pass))
$(eval $(call model_run,transport_packets,transport,$(PACKET_SIZES),stuck,pass))
$(eval $(call model_run,transport_single,transport,$(SINGLE_SIZES),stuck,pass))
$(eval $(call model_run,transport_no_first_seq,transport,$(SINGLE_SIZES) -e 's/^\(  FIRST_SEQ_RULE *: \)true;/\1false;/',stuck,$(EARLY_COMPLETION)))
$(eval $(call model_run,transport_no_rename,transport,-e 's/^\(  RENAME_ON_DUPLICATE *: \)true;/\1false;/',stuck,liveness property .every message completes. violated))
$(eval $(call model_run,transport_no_stale_advance,transport,-e 's/^\(  ADVANCE_ON_STALE *: \)true;/\1false;/',stuck,window reopens when every message is complete))
$(eval $(call model_run,transport_queue_no_first_seq,transport,-e 's/^\(  QUEUE_FIRST_SEQ_RULE *: \)true;/\1false;/',stuck,$(EARLY_COMPLETION)))
$(eval $(call model_run,pipeline_transmit,pipeline,$(TRANSMIT_MIX),off,pass))
$(eval $(call model_run,pipeline_receive,pipeline,$(RECEIVE_MIX),off,pass))
$(eval $(call model_run,pipeline_forward,pipeline,$(FORWARD_MIX),off,pass))
$(eval $(call model_run,pipeline_retire,pipeline,$(RETIRE_MIX),off,pass))
$(eval $(call model_run,pipeline_retire_total,pipeline,$(RETIRE_TOTAL_MIX),off,pass))
$(eval $(call model_run,pipeline_retire_pair,pipeline,$(RETIRE_PAIR_MIX),off,pass))
$(eval $(call model_run,pipeline_retire_nodes,pipeline,$(RETIRE_NODES_MIX),off,pass))
$(eval $(call model_run,pipeline_no_history,pipeline,$(TRANSMIT_MIX) $(call set_constant,HISTORY_RULE,false),off,$(ENTRY_FAULT)))
$(eval $(call model_run,pipeline_forward_two,pipeline,$(TRANSMIT_MIX) $(call set_constant,FORWARD_DEPTH,2),off,context read collided with a write))
$(eval $(call model_run,pipeline_no_wait,pipeline,$(RETIRE_MIX) $(call set_constant,HEAD_WAIT_RULE,false),off,$(RETIREMENT_FAULT)))
$(eval $(call model_run,pipeline_wait_short,pipeline,$(RETIRE_MIX) $(call set_constant,WAIT_DEPTH,3),off,$(RETIREMENT_FAULT)))
$(eval $(call model_run,pipeline_no_retire_forward,pipeline,$(RETIRE_MIX) $(call set_constant,RETIRE_FORWARD_RULE,false),off,$(RETIREMENT_FAULT)))
$(eval $(call model_run,pipeline_no_entry_forward,pipeline,$(RETIRE_MIX) $(call set_constant,ENTRY_FORWARD_RULE,false),off,$(ENTRY_FAULT)))
$(eval $(call model_run,pipeline_stale_match,pipeline,$(RETIRE_MIX) $(call set_constant,STALE_SKIP_RULE,false),off,$(ENTRY_FAULT)))
$(eval $(call model_run,pipeline_no_drain,pipeline,$(RETIRE_PAIR_MIX) $(call set_constant,DRAIN_RULE,false),off,queued entry starved past the drain bound))

.PHONY: model
model: $(addprefix $(MODEL_OUT)/,$(addsuffix .result,$(MODEL_RUNS)))
	@cat $^
