model_dir := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -O2 -mcx16

# run name, model, constants changed, line the verifier must print
model_runs :=

define model_run
model_runs += $(1)
$(MODEL_OUT)/$(1).log: $(model_dir)/$(2) $(model_dir)/model.mk
	mkdir -p $(MODEL_OUT)
	sed $(foreach c,$(3),-e 's/^  $(firstword $(subst =, ,$(c))): .*;/  $(subst =,: ,$(c));/') $$< > $(MODEL_OUT)/$(1).m
	$(foreach c,$(3),grep -q '^  $(subst =,: ,$(c));' $(MODEL_OUT)/$(1).m &&) true
	rumur --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $$@.run 2>&1 || true
	grep -q -F '$(4)' $$@.run
	! grep -q 'not hit' $$@.run
	mv $$@.run $$@
endef

# coalescer pipeline
$(eval $(call model_run,coalescer-tracker,gcu_coalescer.m,LINES=1 WINDOW=1 WORDS=2 MEASURE=true,No error found))
$(eval $(call model_run,coalescer-window,gcu_coalescer.m,TAGS=4 LINES=3 PARTIAL=false,No error found))
$(eval $(call model_run,coalescer-caps,gcu_coalescer.m,LINES=1 WINDOW=1 WORDS=2 SEGMENT_CAP=2 WRITE_CAP=3,No error found))

# coalescer faults that the model must find
$(eval $(call model_run,coalescer-late-close,gcu_coalescer.m,LINES=1 WINDOW=1 CLOSE_EDGE=2,merged segment missed by))
$(eval $(call model_run,coalescer-moved-half,gcu_coalescer.m,LINES=1 WINDOW=1 HOLD_CAPTURED=false,cost counts match the outstanding halves))
$(eval $(call model_run,coalescer-raise-admitted,gcu_coalescer.m,LINES=1 WINDOW=1 WORDS=2 MEASURE=true RAISE_ADMITTED=2,estimate of the decision that admitted))
$(eval $(call model_run,coalescer-raise-costed,gcu_coalescer.m,LINES=1 WINDOW=1 WORDS=2 MEASURE=true RAISE_COSTED=1,estimate of the last decision))

# messages
$(eval $(call model_run,messages-link,gcu_messages.m,ENTRIES=4 SLOTS=1 ROWS=1,No error found))
$(eval $(call model_run,messages-descriptor,gcu_messages.m,SLOTS=1 MALFORMED=false,No error found))
$(eval $(call model_run,messages-descriptors,gcu_messages.m,ENTRIES=2 ROWS=1 MALFORMED=false,No error found))

# message faults that the model must find
$(eval $(call model_run,messages-window-slot,gcu_messages.m,ENTRIES=2 ROWS=1 MALFORMED=false MATCH_SLOT=false,of its descriptor))
$(eval $(call model_run,messages-staged-count,gcu_messages.m,SLOTS=1 MALFORMED=false COUNT_AT_TRANSFER=false,write transfer has not completed))
$(eval $(call model_run,messages-zero-starved,gcu_messages.m,ENTRIES=2 ROWS=1 MALFORMED=false ZERO_HOLD=false,zero beat waited past the limit))

.PHONY: model
model: $(foreach r,$(model_runs),$(MODEL_OUT)/$(r).log)
	@for r in $(model_runs); do printf '%-28s %s\n' $$r "$$(grep -h 'rules fired in' $(MODEL_OUT)/$$r.log | tr -s ' \t' ' ')"; done
