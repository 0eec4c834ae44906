# Tuskegee-CIIP

BUILD ?= build
NPROC ?= 8

.PHONY: all test
all: test

test: ci

include tools/simulator.mk
include tools/implementation.mk
include mk/model.mk
include mk/flow.mk
include mk/backend.mk
include mk/checks.mk
include mk/views.mk
include mk/eco.mk
include mk/eco_bench.mk
include mk/activity.mk
include mk/grade.mk
include mk/lowpower.mk
include mk/ci.mk
