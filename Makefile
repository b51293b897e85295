# Emuwren-CSB build. Stage recipes live in mk/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help

NUM_THREADS ?= 14
export NUM_THREADS

include $(sort $(wildcard mk/*.mk))

.PHONY: help test signoff-function

help:
	@echo "make test       CI checks: lock, design, bench, mutants, early constraints, slice placement"
	@echo "make model      Murphi models and the reference model's tests (outside CI)"
	@echo "make slice-place, make top-place   flow through placement"

test:
	bash .ci/run

signoff-function:
	signoff run signoff/csb_slice.toml --only lock,design,bench
	signoff run signoff/emuwren_csb.toml --only lock,design,bench
