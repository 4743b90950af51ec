# Gregale-RIU build: synthesis, layout, views, models and sign-off
SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all help
all: help

help:
	@echo "targets: test, model, synth-slice, place-slice, slice, synth-top, place-top, top, views, signoff"

include tools/tools.mk
include flow/riu_slice/slice.mk
include flow/riu/top.mk
include model/model.mk
include scripts/checks.mk
