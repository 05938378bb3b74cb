# Murphi models of the link, request and fill protocol, checked outside CI

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_RULES ?= adopted
MODEL_BUILD := build/model/$(MODEL_RULES)
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 600
MODEL_CHECKERS := $(MODEL_BUILD)/fra_messages $(MODEL_BUILD)/fra_pipeline
MODEL_AMENDMENTS := REUSE_WITHOUT_WRITE\|DROP_WRITES_WHEN_CACHE_OFF\|MISS_COMPARES_BUFFERS\|MERGE_DRAINING_LINES

# MODEL_RULES=earlier turns the four amendments off to reproduce the counterexamples they fix
MODEL_EDIT_adopted := -e ''
MODEL_EDIT_earlier := -e 's/^\(  \($(MODEL_AMENDMENTS)\) : \)true;/\1false;/'

.PHONY: model
model: $(MODEL_CHECKERS)
	@status=0; \
	for checker in $(MODEL_CHECKERS); do \
	  timeout $(MODEL_TIME_LIMIT) $$checker > $$checker.log 2>&1 || status=1; \
	  echo "$$(basename $$checker) ($(MODEL_RULES)):$$(grep -h -E 'error\(s\) found|No error found' $$checker.log)$$(grep -h 'states, ' $$checker.log)"; \
	done; \
	exit $$status

# A constant that the edit misses would check the wrong rules, so it stops the build.
$(MODEL_CHECKERS:=.m): $(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@test -n "$(MODEL_EDIT_$(MODEL_RULES))" || { echo "MODEL_RULES must be adopted or earlier"; exit 1; }
	mkdir -p $(@D)
	sed $(MODEL_EDIT_$(MODEL_RULES)) $< > $@
	@test "$(MODEL_RULES)" != earlier || ! grep -q '^  \($(MODEL_AMENDMENTS)\) : true;' $@ || { echo "$@ still holds an amendment"; rm -f $@; exit 1; }

$(MODEL_CHECKERS:=.c): %.c: %.m
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --output $@ $<

$(MODEL_CHECKERS): %: %.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
