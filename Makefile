BUILD ?= build
JOBS ?= 8

.PHONY: all test ci model signoff clean

all: test

# the landing checks, also the README's test command
ci test:
	bash scripts/ci_steps.sh

-include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
