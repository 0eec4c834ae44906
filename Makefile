# Tuskegee-CIIP

BUILD ?= build
NPROC ?= 8

.PHONY: all test
all: test

include tools/simulator.mk
include tools/implementation.mk
include mk/model.mk
include mk/sim.mk
include mk/flow.mk
