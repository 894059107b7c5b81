# MURPHI MODELS
MODEL_BUILD ?= build/model
MURPHI_MODELS := handshake rmw_pipeline
RUMUR_THREADS ?= 4

.PHONY: model model-ref

model: model-ref $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.log) $(MODEL_BUILD)/rmw_pipeline_release_1_1.log

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(RUMUR_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Each model must finish inside five minutes.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -A3 "State Space Explored" $@.tmp
	mv $@.tmp $@

# RELEASE 1.1 RULE
# The slot model with bit 136 left reserved must break the sequence number invariant, and only
# that one (rumur exits 1 on a property failure, 124 is the time-out).
SEQUENCE_INVARIANT := sequence number never returns to 0 under one key without a counter write

$(MODEL_BUILD)/rmw_pipeline_release_1_1.m: model/murphi/rmw_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  ENTRY_BIT: true;/  ENTRY_BIT: false;/' $< > $@.tmp
	grep -q '^  ENTRY_BIT: false;' $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/rmw_pipeline_release_1_1.c: $(MODEL_BUILD)/rmw_pipeline_release_1_1.m
	rumur --threads $(RUMUR_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/rmw_pipeline_release_1_1.log: $(MODEL_BUILD)/rmw_pipeline_release_1_1.bin
	timeout 300 $< > $@.tmp 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || [ $$(grep -c 'failed$$' $@.tmp) -ne 1 ] \
	   || ! grep -q 'invariant "$(SEQUENCE_INVARIANT)" failed' $@.tmp; then \
	    tail -40 $@.tmp; echo "release 1.1 rule: expected only \"$(SEQUENCE_INVARIANT)\" to fail (exit $$status)"; exit 1; \
	fi
	grep -A1 "failed$$" $@.tmp
	grep -A3 "State Space Explored" $@.tmp
	mv $@.tmp $@

# REFERENCE MODEL
model-ref:
	cd model && python3 -m unittest -v test_model
