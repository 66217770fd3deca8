# Migration protocol models

BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
MODELS := migration_messages migration_pipeline
MUTANTS := $(basename $(notdir $(wildcard mutants/*.patch)))

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering --quiet
CFLAGS := -O2 -mcx16

.PHONY: all messages pipeline mutants clean
.SECONDARY:

all: messages pipeline

messages: $(BUILD)/migration_messages
	@./check_model $< $(TIME_LIMIT)

pipeline: $(BUILD)/migration_pipeline
	@./check_model $< $(TIME_LIMIT)

# Every mutant breaks one rule and must fail with the error it names
mutants: $(addprefix $(BUILD)/mutants/,$(MUTANTS))
	@./check_mutants $(BUILD)/mutants $(MUTANTS)

$(BUILD)/%.c: %.m
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/mutants/%.m: mutants/%.patch
	@mkdir -p $(@D)
	cp migration_$(firstword $(subst _, ,$*)).m $@
	patch --silent $@ $<

$(BUILD)/mutants/%.c: $(BUILD)/mutants/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
