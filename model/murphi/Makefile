RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../../build/murphi

MODELS := messages pipeline

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --colour off --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the checker exits 0 within the time limit and its
# log ends in a complete summary. A time-out leaves part of the state space
# unexplored, so it fails like an error does.
$(MODELS): %: $(BUILD)/%
	@echo "== $@"
	@status=0; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -E 'failed|error\(s\) found|No error found|rules fired in|cover ".*" hit|deadlock' $(BUILD)/$@.log \
	  | grep -v 'thread [0-9]*:' ; \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, stopped after $(TIME_LIMIT) s with the state space incomplete"; exit 1; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  echo "$@: FAIL, checker exit status $$status, trace in $(BUILD)/$@.log"; exit 1; \
	fi; \
	if ! grep -q 'No error found' $(BUILD)/$@.log || ! grep -q 'rules fired in' $(BUILD)/$@.log; then \
	  echo "$@: FAIL, no complete summary in $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "$@: PASS"

clean:
	rm -rf $(BUILD)
