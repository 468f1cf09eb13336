# Veneer-G2D build
# Stages keep their results under build/; each stage is redone when the content of its inputs changes.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build

-include tools/tools.mk
-include mk/model.mk
-include mk/bench.mk
-include mk/flow.mk
-include mk/eco.mk
-include mk/r12.mk
-include mk/r13.mk
-include mk/r14.mk
-include mk/r15.mk
-include mk/sso_activity.mk
-include mk/sso.mk
-include mk/signoff.mk
-include mk/views.mk
-include mk/pads.mk
-include mk/ci.mk

help:
	@echo "targets: model bench flow eco r12 signoff views pinout pad-timing sso io-activity antenna-strict clean"

clean:
	rm -rf $(BUILD)/*

.PHONY: help clean
