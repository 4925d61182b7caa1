# Protocol models, checked with rumur

BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300
CFLAGS := -std=gnu11 -O2 -mcx16
export BUILD THREADS LIMIT CFLAGS

LINK_FLAGS := RUMUR_FLAGS='--deadlock-detection stuck'
flip = s/^  $(1): true;/  $(1): false;/

# A wait past 10 cycles needs unbounded polling, so only starvation trips it.
long_wait := s/^  WAIT_LIMIT: 4;/  WAIT_LIMIT: 10;/

.PHONY: all models variants link pipeline clean

all: models variants

models: link pipeline

link:
	$(LINK_FLAGS) ./run.sh link link.m pass

pipeline:
	./run.sh pipeline pipeline.m pass

# Each variant drops one rule and must fail with the error it is kept for.
variants:
	$(LINK_FLAGS) ./run.sh link_no_hold link.m \
	  'fill returned stale data' '$(call flip,HOLD_READ_FOR_WB)'
	./run.sh pipeline_symmetric_second_miss pipeline.m \
	  'deadlock' '$(call flip,SECOND_MISS_PORT0_WINS)'
	./run.sh pipeline_claimed_set_not_top pipeline.m \
	  'within the limit' '$(call flip,CLAIMED_SET_IN_TOP_CLASS); $(long_wait)'
	./run.sh pipeline_no_fairness pipeline.m \
	  'loses to the other port' '$(call flip,HELD_PORT_GOES_FIRST)'
	./run.sh pipeline_early_read_out pipeline.m \
	  'a line has at most one write-back entry|every store is kept|stale data' \
	  '$(call flip,READ_OUT_AFTER_LAST_BEAT)'
	./run.sh pipeline_claim_at_start pipeline.m \
	  'deadlock|within the limit' '$(call flip,CLAIM_AT_FIRST_BEAT); $(long_wait)'
	./run.sh pipeline_fill_ignores_set pipeline.m \
	  'store lands in a way being replaced|every store is kept|names the line in its way' \
	  '$(call flip,FILL_WAITS_FOR_SET)'
	./run.sh pipeline_second_miss_blind_to_s3 pipeline.m \
	  'a missing line is not cached|a set holds a line at most once' \
	  '$(call flip,SECOND_MISS_SEES_S3)'
	./run.sh pipeline_no_cancel pipeline.m \
	  'every store is kept' '$(call flip,CANCEL_OLDER_ENTRY)'
	./run.sh pipeline_no_reservation pipeline.m \
	  'store finds its buffer full' \
	  '$(call flip,RESERVE_BUFFER_AT_S1); s/^  BUFFER_DEPTH: 4;/  BUFFER_DEPTH: 2;/'
	./run.sh pipeline_flush_ignores_misses pipeline.m \
	  'flush completes with a' '$(call flip,FLUSH_WAITS_FOR_MISSES)'
	./run.sh pipeline_flush_without_claim pipeline.m \
	  'store lands in a way being replaced|every store is kept|names the line in its way|flush completes with a' \
	  '$(call flip,FLUSH_CLAIMS_SET)'

clean:
	rm -rf $(BUILD)
