# ============================================================================
# Makefile : Crookston-IQ build, test and sign-off entry points
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

export ROOT := $(CURDIR)

# ----------------------------------------------------------------------------
# Flow stages by level
# ----------------------------------------------------------------------------
include flow/tile.mk
include flow/top.mk
include flow/scan.mk
include flow/signoff.mk
include model/model.mk

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
.PHONY: help test bench bench-bad early

help:
	@echo "make test       what CI runs: lock, design, bench (mutants, coverage), tile to global placement, early checks"
	@echo "make bench      the top-level testbench on the RTL"
	@echo "make bench-bad  the testbench must fail a ring node whose threshold resets to 3"
	@echo "make model      Murphi models of load speculation and the credit link"
	@echo "make scan-map   shift-group and chain maps of the placed tile and top (doc/scan_map.rst)"
	@echo "make scan-sim   scan shift simulation of the tile and top netlists"
	@echo "make reset-sim  four-state reset simulation of the RTL (reset-sim-netlist: the netlists)"
	@echo "make signoff    every level from a clean checkout, then the sign-off runs"

bench:
	signoff run signoff/crookston_iq.toml --only lock,design,bench --out build/signoff/bench

# The bench must pass its run on the RTL and fail it, on the speculation
# check, with the core's threshold reset to 3. A build error, a crash or a
# missing verdict fails the target.
BENCH_BAD     := build/bench_bad
BENCH_BAD_RUN := +test=random +seed=1

bench-bad:
	@rm -rf $(BENCH_BAD); mkdir -p $(BENCH_BAD)
	python3 tests/cases/threshold_reset_low.py --out $(BENCH_BAD)/ring_node.sv
	python3 scripts/bench_run.py --run "$(BENCH_BAD_RUN)" --out $(BENCH_BAD)/rtl
	@python3 scripts/bench_run.py --run "$(BENCH_BAD_RUN)" --replace rtl/ring_node.sv=$(BENCH_BAD)/ring_node.sv \
	    --out $(BENCH_BAD)/threshold_low; status=$$?; \
	  [ $$status -eq 1 ] && grep -E "^BENCH FAIL load [0-9]+ issued without speculation" $(BENCH_BAD)/threshold_low/run.log || \
	    { echo "bench-bad: the bench did not fail the low threshold reset on speculation"; exit 1; }; \
	  echo "bench-bad: the bench failed the low threshold reset, as it must"

test:
	bash scripts/ci_test.sh

early: tile-gpl top-synth
	signoff run signoff/iq_tile.toml --early build/iq_tile/3_place_global.odb
	signoff run signoff/crookston_iq.toml --early build/crookston_iq/1_synth.v
