BUILD ?= build
JOBS ?= 8

.PHONY: all test ci bench model signoff clean

all: test

# the landing checks, also the README's test command
ci test:
	bash scripts/ci_steps.sh

-include tools/tools.mk
-include tools/equiv.mk
-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk

# the testbench at the top, through the sign-off command's simulator
bench:
	signoff run signoff/kippen_hcb.toml --only design,bench --out $(BUILD)/bench

# full rebuild to GDS, the sign-off command at both levels and the project's own checks
signoff:
	bash scripts/signoff_steps.sh

clean:
	rm -rf $(BUILD)/*
