MODEL_DIR := $(BUILD)/model
MODEL_CHECK = MODEL_DIR=$(MODEL_DIR) THREADS=$(THREADS) bash $(ROOT)/model/check.sh

MODEL_PROTOCOL := $(ROOT)/model/vpk_protocol.m
MODEL_PIPELINE := $(ROOT)/model/vpk_pipeline.m

disable = 's/^  $(1) : true;/  $(1) : false;/'

.PHONY: model model-faults

model:
	$(MODEL_CHECK) $(MODEL_PROTOCOL) protocol pass
	$(MODEL_CHECK) $(MODEL_PIPELINE) pipeline pass

# each variant leaves out one fix and must fail, one thread keeps the traces short and repeatable
model-faults: THREADS = 1
model-faults:
	$(MODEL_CHECK) $(MODEL_PROTOCOL) protocol_credit_wire fail $(call disable,CREDIT_COUNT)
	$(MODEL_CHECK) $(MODEL_PROTOCOL) protocol_credit_deadlock fail $(call disable,CREDIT_COUNT) \
	  '/^invariant "update credits conserved"/,/= CREDITS;/d'
	$(MODEL_CHECK) $(MODEL_PROTOCOL) protocol_flush_barrier fail $(call disable,FLUSH_BARRIER)
	$(MODEL_CHECK) $(MODEL_PROTOCOL) protocol_mbist_hold fail $(call disable,PACKET_HOLD)
	$(MODEL_CHECK) $(MODEL_PROTOCOL) protocol_window_hold fail $(call disable,PACKET_HOLD) \
	  's/^  sent_mbist := false;/  sent_mbist := true;/'
	$(MODEL_CHECK) $(MODEL_PIPELINE) pipeline_queue_exclude fail $(call disable,QUEUE_EXCLUDE)
	$(MODEL_CHECK) $(MODEL_PIPELINE) pipeline_tag_bypass fail $(call disable,TAG_BYPASS)
	$(MODEL_CHECK) $(MODEL_PIPELINE) pipeline_forward_two fail $(call disable,FORWARD_TWO)
	$(MODEL_CHECK) $(MODEL_PIPELINE) pipeline_evict_wait fail $(call disable,EVICT_WAIT)
	$(MODEL_CHECK) $(MODEL_PIPELINE) pipeline_flush_barrier fail $(call disable,FLUSH_BARRIER)
