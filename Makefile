# Residency and feedback unit: build, simulation, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
LANES ?= 16

-include tools/*.mk
-include mk/*.mk

help:
	@echo "targets: sim, model, synth, place, cts, route, eco, final, abstract, checks, signoff, ci"
.PHONY: help
