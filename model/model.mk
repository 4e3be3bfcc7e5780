# Protocol models: rumur turns each into a C checker, which is compiled and run

MODEL_OUT ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -O2 -mcx16

# every check must pass, except the interleaving controller, which must deadlock
MODEL_PASS := messages messages_holding counter
MODEL_DEADLOCK := messages_interleaving
MODEL_MUTANTS := $(basename $(notdir $(wildcard model/mutants/*.sed)))

.PHONY: model model-mutants
.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.checker
.PRECIOUS: $(MODEL_OUT)/mutants/%.m $(MODEL_OUT)/mutants/%.c $(MODEL_OUT)/mutants/%.checker

model: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass) $(MODEL_DEADLOCK:%=$(MODEL_OUT)/%.deadlock)

model-mutants: $(MODEL_MUTANTS:%=$(MODEL_OUT)/mutants/%.caught)

# configurations

$(MODEL_OUT)/messages.m: model/messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_OUT)/messages_holding.m: model/messages.m
	mkdir -p $(@D)
	sed 's/^  CONTROLLER_HOLDS_CREDITS: false;/  CONTROLLER_HOLDS_CREDITS: true;/' $< > $@
	grep -q '^  CONTROLLER_HOLDS_CREDITS: true;' $@

$(MODEL_OUT)/messages_interleaving.m: model/messages.m
	mkdir -p $(@D)
	sed 's/^  CONTROLLER_INTERLEAVES: false;/  CONTROLLER_INTERLEAVES: true;/' $< > $@
	grep -q '^  CONTROLLER_INTERLEAVES: true;' $@

$(MODEL_OUT)/counter.m: model/counter.m
	mkdir -p $(@D)
	cp $< $@

# generate, compile, run

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.checker: $(MODEL_OUT)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.checker
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1 || { tail -n 60 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	grep -h 'states,' $(MODEL_OUT)/$*.log | sed 's/^\s*/$*: /'
	touch $@

$(MODEL_OUT)/%.deadlock: $(MODEL_OUT)/%.checker
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; test $$? -eq 1
	grep -A2 'error trace for the error' $(MODEL_OUT)/$*.log | grep -q 'deadlock'
	echo "$*: deadlocks as expected"
	touch $@

# mutants
# Each sed script names its model, extra rumur options and the report it must cause.
# One thread keeps the search order, and so the first error found, the same from run to run.

$(MODEL_OUT)/mutants/%.m: model/mutants/%.sed model/messages.m model/counter.m
	mkdir -p $(@D)
	base=$$(sed -n 's/^# model: //p' $<); sed -f $< model/$$base.m > $@; ! cmp -s model/$$base.m $@

$(MODEL_OUT)/mutants/%.c: $(MODEL_OUT)/mutants/%.m
	rumur --threads 1 $$(sed -n 's/^# rumur: //p' model/mutants/$*.sed) --output $@ $<

$(MODEL_OUT)/mutants/%.caught: $(MODEL_OUT)/mutants/%.checker
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/mutants/$*.log 2>&1; test $$? -eq 1
	grep -q -F "$$(sed -n 's/^# expect: //p' model/mutants/$*.sed)" $(MODEL_OUT)/mutants/$*.log
	echo "$*: $$(sed -n 's/^# expect: //p' model/mutants/$*.sed)"
	touch $@
