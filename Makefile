# LDPC decoder cluster: build, checks and sign-off
SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all code-check code-check-fault bench mutants coverage xcheck xcheck-fault ci signoff clean
all: tile-place cluster-place

# CODE TABLE
code-check:
	python3 scripts/ldpc_code.py

# A table with one zero block made nonzero must fail the weight check.
code-check-fault:
	mkdir -p build/checks/code_fault
	sed '0,/128.h7ff/s//128'"'"'h70f/' rtl/ldpc_code_pkg.sv > build/checks/code_fault/ldpc_code_pkg.sv
	! cmp -s rtl/ldpc_code_pkg.sv build/checks/code_fault/ldpc_code_pkg.sv
	! python3 scripts/ldpc_code.py --package build/checks/code_fault/ldpc_code_pkg.sv > build/checks/code_fault/check.log
	grep -q "^FAIL: block row 5 weight" build/checks/code_fault/check.log

# FUNCTION
bench:
	signoff run signoff/ldpc_cluster.toml --only lock,design,bench --out build/checks/cluster_bench
	signoff run signoff/ldpc_tile.toml --only lock,design,bench --out build/checks/tile_bench

mutants: mutants-cluster mutants-tile

.PHONY: mutants-cluster mutants-tile
mutants-cluster:
	signoff run signoff/ldpc_cluster.toml --only mutants -j $(THREADS) --out build/checks/cluster_mutants

mutants-tile:
	signoff run signoff/ldpc_tile.toml --only mutants -j $(THREADS) --out build/checks/tile_mutants

coverage:
	signoff run signoff/ldpc_cluster.toml --only coverage -j $(THREADS) --out build/checks/cluster_coverage
	signoff run signoff/ldpc_tile.toml --only coverage -j $(THREADS) --out build/checks/tile_coverage

# FOUR-STATE CHECK
# Icarus with unknown power-up state: no control output of the cluster may be
# unknown once the resets have acted. The fault case removes in_ready's reset
# in a copy of the RTL and must fail.
DESIGN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
KIT_SEQUENTIAL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_BENCH = tests/xcheck/fakeram7_64x256.v tests/xcheck/ldpc_xcheck_tb.v $(KIT_SEQUENTIAL)

xcheck:
	mkdir -p build/checks/xcheck
	iverilog -g2012 -o build/checks/xcheck/rtl.vvp -s ldpc_xcheck_tb $(DESIGN_RTL) $(XCHECK_BENCH) 2> build/checks/xcheck/compile.log
	vvp -n build/checks/xcheck/rtl.vvp > build/checks/xcheck/rtl.log
	tail -1 build/checks/xcheck/rtl.log
	grep -q "^XCHECK PASS" build/checks/xcheck/rtl.log
	! grep -q "XCHECK FAIL" build/checks/xcheck/rtl.log

xcheck-fault:
	rm -rf build/checks/xcheck_fault
	mkdir -p build/checks/xcheck_fault/rtl
	cp $(DESIGN_RTL) build/checks/xcheck_fault/rtl/
	sed -i 's/in_ready <= 1'"'"'b0;/in_ready <= in_ready;/' build/checks/xcheck_fault/rtl/ldpc_input_stage.sv
	! cmp -s rtl/ldpc_input_stage.sv build/checks/xcheck_fault/rtl/ldpc_input_stage.sv
	iverilog -g2012 -o build/checks/xcheck_fault/rtl.vvp -s ldpc_xcheck_tb \
	  $(addprefix build/checks/xcheck_fault/,$(DESIGN_RTL)) $(XCHECK_BENCH) 2> build/checks/xcheck_fault/compile.log
	vvp -n build/checks/xcheck_fault/rtl.vvp > build/checks/xcheck_fault/rtl.log
	tail -1 build/checks/xcheck_fault/rtl.log
	grep -q "^XCHECK FAIL: .* with an unknown control output" build/checks/xcheck_fault/rtl.log

# FLOW BY LEVEL
-include flow/tile.mk
-include flow/cluster.mk
-include flow/handoff.mk
-include flow/eco1.mk
-include flow/eco2.mk

# OWN CHECKS AND SIMULATIONS
# What the sign-off command does not measure, each with a -fault target.
-include flow/checks.mk
-include flow/gls.mk

# CI: EARLY SIGN-OFF OF THE CLUSTER
# The cluster is synthesized against views of the placed tile, since CI takes
# the tile only through placement.
CI_BUILD := build/ci
CI_VIEWS := $(CI_BUILD)/views

.PHONY: ci-tile-views cluster-early
ci-tile-views: build/ldpc_tile/4_place.odb
	mkdir -p $(CI_VIEWS)
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner VIEW_DATABASE=build/ldpc_tile/4_place.odb SETTINGS=flow/ldpc_tile/settings.tcl BUILD_DIR=$(CI_BUILD) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) -log $(CI_VIEWS)/$$corner.log flow/ldpc_tile/views.tcl || exit 1; \
	done

cluster-early: ci-tile-views
	$(MAKE) cluster-synth CLUSTER_BUILD=$(CI_BUILD)/ldpc_cluster \
	  CLUSTER_TILE_LEF=$(CI_VIEWS)/ldpc_tile.lef CLUSTER_TILE_LIB=$(CI_VIEWS)/ldpc_tile_slow.lib
	signoff run signoff/ldpc_cluster.toml -D tile_views=$(CI_VIEWS) \
	  --early $(CI_BUILD)/ldpc_cluster/synth.v --out build/checks/cluster_early

# SIGN-OFF
# Both levels from RTL to GDS, the sign-off command on each, then our own
# checks and simulations. Each step runs whatever the others give.
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/ldpc_tile build/ldpc_cluster build/checks
