# Turnstone-FBC implementation flow
SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

# OpenROAD stages take six threads each, which is the whole budget, so make
# runs one recipe at a time.
.NOTPARALLEL:
.DEFAULT_GOAL := lane-place

BUILD := build

include flow/common/flow.mk
include flow/fbc_lane/lane.mk
-include flow/fbc_top/top.mk
include ci.mk
include flow/common/workloads.mk
include flow/common/own_checks.mk

# Whole sign-off of every level, then the project's own checks. Each level's run
# reads its final database and GDS, and the top's the lane's views at every
# corner; the top's run reads the lane's run, which goes first.
.PHONY: signoff
signoff: lane-gds lane-views top-gds
	@status=0; \
	signoff run signoff/fbc_lane.toml -j 6 --out $(BUILD)/signoff/fbc_lane || status=1; \
	signoff run signoff/fbc_top.toml -j 6 --out $(BUILD)/signoff/fbc_top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
