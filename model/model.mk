# Ordering models, checked with rumur

MODEL_DIR := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODELS := write_path read_path

# Variants that must fail: the base model, the constants that change, and a
# line of the verifier's report that names the expected failure
MODEL_VARIANTS := write_seq_alias write_mid_word read_no_seq_grant read_seq_alias read_seq_alias_4 read_no_owed_word read_mid_word

write_seq_alias.base := write_path
write_seq_alias.set := SEQ_WINDOW=false
write_seq_alias.expect := tsv_dn_seq names two words of one PC

write_mid_word.base := write_path
write_mid_word.set := WORD_END_STOP=false
write_mid_word.expect := liveness property "drain completes" violated

read_no_seq_grant.base := read_path
read_no_seq_grant.set := SEQ_GRANT=false
read_no_seq_grant.expect := read word granted out of order

read_seq_alias.base := read_path
read_seq_alias.set := CREDITS=3
read_seq_alias.expect := read word granted out of order

read_seq_alias_4.base := read_path
read_seq_alias_4.set := SEQ_MOD=4 CREDITS=5 WORD_MOD=8 LINK_DEPTH=6
read_seq_alias_4.expect := read word granted out of order

read_no_owed_word.base := read_path
read_no_owed_word.set := OWED_WORD=false
read_no_owed_word.expect := waiting word has its predecessor inside or on its way

read_mid_word.base := read_path
read_mid_word.set := WORD_END_STOP=false
read_mid_word.expect := liveness property "drain completes and every word is delivered" violated

.PHONY: model model-variants model-tool FORCE

model: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).result)

model-variants: $(foreach v,$(MODEL_VARIANTS),$(MODEL_DIR)/variants/$(v).result)

model-tool:
	@command -v rumur >/dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "rumur is not installed"; exit 1; }

$(MODEL_DIR) $(MODEL_DIR)/variants:
	mkdir -p $@

# Base models
$(MODEL_DIR)/%.c: model/%.m | model-tool $(MODEL_DIR)
	rumur --threads 2 --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_DIR)/%.result: $(MODEL_DIR)/% FORCE
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  echo "$*: FAILED (exit $$status), see $<.log"; grep -A3 -E 'failed|violated' $<.log | head -20; exit 1; fi; \
	echo "$*: passed, $$(grep -E '^[[:space:]]*[0-9]+ states, ' $<.log | sed 's/^[[:space:]]*//')" | tee $@

# Variants, on one thread so that the trace is a shortest one
.SECONDEXPANSION:
$(MODEL_DIR)/variants/%.m: model/$$($$*.base).m model/model.mk | $(MODEL_DIR)/variants
	sed $(foreach c,$($*.set),-e 's/^  $(firstword $(subst =, ,$(c))): [^;]*;/  $(subst =,: ,$(c));/') $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq $(words $($*.set)) || { echo "$*: a constant was not changed"; exit 1; }
	mv $@.new $@

$(MODEL_DIR)/variants/%.c: $(MODEL_DIR)/variants/%.m | model-tool
	rumur --threads 1 --deadlock-detection off --output $@ $<

$(MODEL_DIR)/variants/%.result: $(MODEL_DIR)/variants/% FORCE
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "$*: FAILED, no counterexample found"; exit 1; fi; \
	if ! grep -qF '$($*.expect)' $<.log; then echo "$*: FAILED, not the expected error, see $<.log"; exit 1; fi; \
	{ echo "$*: counterexample found, $$(grep -c ' fired\.$$' $<.log) steps, trace in $<.log"; \
	  grep -m1 -F '$($*.expect)' $<.log; } | tee $@

# Keep the generated C, the verifiers and the variant sources for reading
.SECONDARY: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).c $(MODEL_DIR)/$(m)) \
  $(foreach v,$(MODEL_VARIANTS),$(MODEL_DIR)/variants/$(v).m $(MODEL_DIR)/variants/$(v).c $(MODEL_DIR)/variants/$(v))

FORCE:
