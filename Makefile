LANES ?= 2
THREADS ?= 4
BUILD ?= build/flow
DESIGN_JSON ?= design.json

.PHONY: all
all: place

include flow/flow.mk
