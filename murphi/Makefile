BUILD ?= ../build/murphi
THREADS ?= 4
MODELS := lock_protocol bank_node

.DELETE_ON_ERROR:
.PHONY: all run clean

all: run

run: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@mkdir -p $(@D)
	rumur --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero when it finds an error; the log keeps its trace.
$(BUILD)/%.log: $(BUILD)/%
	$< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	@grep -A2 "State Space Explored" $@ | tail -n 1

clean:
	rm -rf $(BUILD)
