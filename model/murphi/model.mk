# Murphi models of the channel protocol and the scheduler

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --counterexample-trace diff
MODEL_CC := cc -O2 -mcx16

# Each variant turns one design rule off, or checks an order the design gave
# up, and must give a counterexample.
MODEL_VARIANTS := \
	protocol:UPPER_CHECK:true:false \
	protocol:WRITE_AFTER_READ_FENCE:true:false \
	protocol:BROADCAST_STATUS_READ:false:true \
	scheduler:CAPTURE_AT_WRITE:true:false \
	scheduler:PER_BANK:1:2 \
	scheduler:ORDER_PER_BANK:true:false

.PHONY: model model-pass model-counterexamples

model: model-pass model-counterexamples

# build and run both models, which must finish without an error
model-pass:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in protocol scheduler; do \
	  echo "model: checking $$name"; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || { tail -30 $(MODEL_BUILD)/$$name.log; echo "model: $$name FAILED"; exit 1; }; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "model: $$name FAILED"; exit 1; }; \
	  grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$$name.log; \
	done

# rebuild each variant with one rule off and expect rumur to report an error
model-counterexamples:
	@mkdir -p $(MODEL_BUILD)/variants
	@set -e; for variant in $(MODEL_VARIANTS); do \
	  IFS=: read name constant good bad <<< "$$variant"; \
	  tag=$$name-$$constant; \
	  echo "model: $$name with $$constant = $$bad"; \
	  sed "s/^  $$constant: $$good;/  $$constant: $$bad;/" $(MODEL_DIR)/$$name.m > $(MODEL_BUILD)/variants/$$tag.m; \
	  grep -q "^  $$constant: $$bad;" $(MODEL_BUILD)/variants/$$tag.m || { echo "model: $$constant not found"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/variants/$$tag.c $(MODEL_BUILD)/variants/$$tag.m; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/variants/$$tag $(MODEL_BUILD)/variants/$$tag.c -lpthread; \
	  if timeout 300 $(MODEL_BUILD)/variants/$$tag > $(MODEL_BUILD)/variants/$$tag.log 2>&1; then \
	    echo "model: $$tag found no counterexample"; exit 1; \
	  fi; \
	  grep -A2 'error trace for' $(MODEL_BUILD)/variants/$$tag.log | tail -1; \
	done

.PHONY: queue-bound

# the queue bound of Sizes and margins cycle by cycle, which must pass, and
# the scheduler without the passing of a waiting write, which must fail
queue-bound:
	python3 model/queue_bound.py
	@if python3 model/queue_bound.py --no-passing; then \
	  echo "queue-bound: the scheduler without passing kept the bound"; exit 1; \
	fi
	@echo "queue-bound: pass"
