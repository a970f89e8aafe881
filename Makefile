# tomah-fc build

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8
export THREADS

-include flow/flow.mk
-include flow/top.mk

.PHONY: help ci check-lock bench-rtl early model signoff

help:
	@echo "make ci         checks run on every landing"
	@echo "make model      Murphi models of the bank pipeline and the drain"
	@echo "make signoff    every level to GDS and the sign-off runs"

# lock, design description and bench
check-lock:
	signoff lock

bench-rtl:
	signoff run signoff/tomah_fc.toml --only lock,design,bench --out build/signoff-ci/tomah_fc
	signoff run signoff/fc_partition.toml --only lock,design,bench --out build/signoff-ci/fc_partition

model:
	$(MAKE) -C model model

ci: check-lock bench-rtl
