BUILD := ../build/protocol
RUMUR := rumur --threads 2 --deadlock-detection stuck
MODELS := csp_messages csp_pipeline

# each entry turns one rule off; the run must then fail
MESSAGE_VARIANTS := ENG_MATCH MEMWR_HOLD SNOOP_BY_PROGRESS SNOOP_LINE_KEPT CREDIT_AFTER_BLOCK MEMWR_ORDER \
	PREFETCH_MATCH OWNER_READ_GO_I SNOOP_BEHIND_GO MERGE_BOTH HOST_WAITS_PER_LINE STASH_MATCH
PIPELINE_VARIANTS := R1_STALL R2_REFUSE ROOM_COUNTS_FLIGHT

.PHONY: model counterexamples clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $< -o $@.c
	cc -O2 -mcx16 -o $@ $@.c -lpthread

$(BUILD)/%.log: $(BUILD)/%
	/usr/bin/time -f "%e s elapsed" timeout 300 $< > $@.tmp 2>&1 || (tail -40 $@.tmp; exit 1)
	mv $@.tmp $@
	grep "states, " $@

# rules whose counterexample needs a larger size than the main run
# ENTRY_BEFORE_BANK keeps ENG_MATCH on, since with both off the first error found is ENG_MATCH's own.
counterexamples:
	mkdir -p $(BUILD)/variants
	for rule in $(MESSAGE_VARIANTS); do \
	  sed "s/  $$rule: true;/  $$rule: false;/" csp_messages.m > $(BUILD)/variants/$$rule.m; done
	sed "s/  PREFETCH_DROP: true;/  PREFETCH_DROP: false;/; s/  PREFETCH_MATCH: true;/  PREFETCH_MATCH: false;/; s/INGRESS_DEPTH: 1;/INGRESS_DEPTH: 2;/" \
	  csp_messages.m > $(BUILD)/variants/PREFETCH_DROP.m
	sed "s/  RETURN_SLOT: true;/  RETURN_SLOT: false;/; s/  ENGINE_STALLS: false;/  ENGINE_STALLS: true;/" \
	  csp_messages.m > $(BUILD)/variants/RETURN_SLOT.m
	sed "s/  ENTRY_BEFORE_BANK: true;/  ENTRY_BEFORE_BANK: false;/; s/BANK_DEPTH: 2;/BANK_DEPTH: 3;/" \
	  csp_messages.m > $(BUILD)/variants/ENTRY_BEFORE_BANK.m
	for rule in $(PIPELINE_VARIANTS); do \
	  sed "s/  $$rule: true;/  $$rule: false;/" csp_pipeline.m > $(BUILD)/variants/$$rule.m; done
	sed -i "s/^  lookup.valid -> lookup.seen = tag;/  true;/" $(BUILD)/variants/R1_STALL.m
	cd $(BUILD)/variants && for model in *.m; do \
	  name=$${model%.m}; \
	  $(RUMUR) $$model -o $$name.c > /dev/null && cc -O2 -mcx16 -o $$name $$name.c -lpthread || exit 1; \
	  if timeout 300 ./$$name > $$name.log 2>&1; then echo "$$name: no counterexample"; exit 1; fi; \
	  echo "$$name: $$(grep -A2 'error trace for' $$name.log | tail -1 | sed 's/^\s*//')"; \
	done

clean:
	rm -rf $(BUILD)
