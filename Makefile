BUILD ?= build
JOBS ?= 8

.PHONY: all test model signoff clean

all: test

-include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
