# ECO 1: ITERATION_COUNT on the released cluster
# The frozen sources stay as they are. The patch is applied to a copy in
# build/, the copy is synthesized for equivalence, and the ECO stages edit the
# released final database that make signoff builds.
ECO1 := build/eco1
ECO1_PATCH := eco/iteration_count.patch
ECO1_SRC := $(ECO1)/src
ECO1_SOURCES := rtl tb model tests doc design.json
ECO1_CLUSTER := $(ECO1)/ldpc_cluster
ECO1_SYNTH := $(ECO1)/synth
ECO1_RELEASED := build/ldpc_cluster
ECO1_STAMPS := $(ECO1)/stamps
eco1_stamps = $(patsubst %,$(ECO1_STAMPS)/%.sha256,$(1))

$(ECO1_STAMPS)/%.sha256: % cluster-force
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(filter-out rtl/ldpc_tile%.sv rtl/ldpc_var_node.sv rtl/ldpc_check_nodes.sv rtl/ldpc_noise.sv, \
  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")))

.PHONY: eco eco-src eco-synth eco-edit eco-route eco-hold eco-final eco-bench eco-bench-fault

eco: $(ECO1_CLUSTER)/final.odb $(ECO1_CLUSTER)/final.gds $(ECO1_CLUSTER)/reports/final.png

# PATCHED COPY
# Applied again whenever the patch or a frozen source changes. The copy's
# design description names its own files, for the ECO's sign-off.
eco-src: $(ECO1)/design.json

$(ECO1)/design.json: $(call eco1_stamps,$(ECO1_PATCH) $(shell find $(ECO1_SOURCES) -type f | sort))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_SOURCES) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	python3 flow/eco1/design_json.py $(ECO1_SRC) > $@

# SYNTHESIS
# The patched copy through the cluster's own synthesis, as the reference of
# equivalence and the source of the new registers' logic.
eco-synth: $(ECO1)/synth.v

$(ECO1)/synth.v: $(ECO1)/design.json cluster-force
	$(MAKE) --no-print-directory cluster-synth CLUSTER_BUILD=$(ECO1_SYNTH) CLUSTER_RTL="$(ECO1_RTL)"
	cmp -s $(ECO1_SYNTH)/synth.v $@ || cp $(ECO1_SYNTH)/synth.v $@

# RELEASED DATABASE
# make signoff's final cluster: the edit stage's stamps name its files, so
# the cluster's own rules build it first where it is missing.

ECO1_STAGE := SETTINGS=$(CLUSTER_SETTINGS) BUILD_DIR=$(ECO1_CLUSTER) RELEASED_DIR=$(ECO1_RELEASED) \
  CLUSTER_TILE_FAST_LIB=$(CLUSTER_TILE_FAST_LIB) CLUSTER_TILE_LEF=$(CLUSTER_TILE_LEF) CLUSTER_TILE_LIB=$(CLUSTER_TILE_LIB) \
  $(OPENROAD) -no_init -exit -threads $(THREADS)
ECO1_COMMON := $(CLUSTER_ROUTE_COMMON) flow/eco1/load.tcl

# EDIT
# The new cells from the patched synthesis and the hand-written read path,
# scan, placement among the locked released cells, repair, and the global
# route of the changed nets.
eco-edit: $(ECO1_CLUSTER)/1_edit.odb

$(ECO1_CLUSTER)/edits.tcl: $(call eco1_stamps,$(ECO1)/synth.v $(ECO1_RELEASED)/final.v flow/eco1/edits.py)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/eco1/edits.py --patched $(ECO1)/synth.v --released $(ECO1_RELEASED)/final.v \
	  --liberty $(CLUSTER_PLATFORM)/lib/NLDM --out $@

$(ECO1_CLUSTER)/1_edit.odb: $(call eco1_stamps,$(ECO1_RELEASED)/final.odb $(ECO1_RELEASED)/final.spef \
    $(ECO1_CLUSTER)/edits.tcl flow/eco1/edit.tcl flow/common/eco_pins.tcl $(ECO1_COMMON))
	$(ECO1_STAGE) -log $(ECO1_CLUSTER)/edit.log flow/eco1/edit.tcl

# ROUTE
# The detailed route of the changed nets, and extraction.
eco-route: $(ECO1_CLUSTER)/2_route.odb

$(ECO1_CLUSTER)/2_route.odb: $(call eco1_stamps,$(ECO1_CLUSTER)/1_edit.odb flow/eco1/route.tcl $(ECO1_COMMON))
	$(ECO1_STAGE) -log $(ECO1_CLUSTER)/route.log flow/eco1/route.tcl

$(ECO1_CLUSTER)/2_route.spef: $(ECO1_CLUSTER)/2_route.odb ;

$(ECO1_CLUSTER)/eco_nets.txt: $(ECO1_CLUSTER)/1_edit.odb ;

# HOLD
# Hold and slew repaired on the extracted wires, and the changes routed.
eco-hold: $(ECO1_CLUSTER)/3_hold.odb

$(ECO1_CLUSTER)/3_hold.odb: $(call eco1_stamps,$(ECO1_CLUSTER)/2_route.odb $(ECO1_CLUSTER)/2_route.spef $(ECO1_CLUSTER)/eco_nets.txt flow/eco1/hold.tcl \
    flow/eco1/reroute.tcl flow/common/eco_pins.tcl $(ECO1_COMMON))
	$(ECO1_STAGE) -log $(ECO1_CLUSTER)/hold.log flow/eco1/hold.tcl

$(ECO1_CLUSTER)/3_hold.spef: $(ECO1_CLUSTER)/3_hold.odb ;

# FINISH
eco-final: $(ECO1_CLUSTER)/final.odb $(ECO1_CLUSTER)/final.gds

$(ECO1_CLUSTER)/final.odb: $(call eco1_stamps,$(ECO1_CLUSTER)/3_hold.odb $(ECO1_CLUSTER)/3_hold.spef flow/eco1/finish.tcl $(ECO1_COMMON))
	$(ECO1_STAGE) -log $(ECO1_CLUSTER)/finish.log flow/eco1/finish.tcl

$(ECO1_CLUSTER)/final.def $(ECO1_CLUSTER)/final.spef $(ECO1_CLUSTER)/final.v: $(ECO1_CLUSTER)/final.odb ;

$(ECO1_CLUSTER)/final.gds: $(call eco1_stamps,$(ECO1_CLUSTER)/final.def flow/ldpc_cluster/stream.py \
    $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_GDS))
	$(PYTHON_EXE) flow/ldpc_cluster/stream.py $(ECO1_CLUSTER)/final.def $@ ldpc_cluster $(CLUSTER_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CLUSTER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,$(CLUSTER_VT),$(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(CLUSTER_TILE_LEF) $(CLUSTER_PLATFORM)/lef/fakeram7_64x256.lef \
	  --gds $(foreach vt,$(CLUSTER_VT),$(CLUSTER_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CLUSTER_TILE_GDS) \
	  --black-box fakeram7_64x256

$(ECO1_CLUSTER)/reports/final.png: $(call eco1_stamps,$(ECO1_CLUSTER)/final.gds flow/common/route_picture.py)
	$(PYTHON_EXE) flow/common/route_picture.py $(ECO1_CLUSTER)/final.gds $@

# CLOCK ARRIVALS AT TT
# The final stage reports SS and FF; the integration notes give TT too. The
# same report on the released cluster stands beside it. Both read the tile's
# typical view, which make eco does not build.
.PHONY: eco-clock-typical
eco-clock-typical: $(ECO1_CLUSTER)/reports/clock_typical.txt $(ECO1)/released_clock_typical.txt

$(ECO1_CLUSTER)/reports/clock_typical.txt: $(call eco1_stamps,$(ECO1_CLUSTER)/final.odb $(ECO1_CLUSTER)/final.spef \
    flow/eco1/clock_typical.tcl $(ECO1_COMMON) $(TILE_BUILD)/views/ldpc_tile_typical.lib)
	CLOCK_REPORT=$@ $(ECO1_STAGE) flow/eco1/clock_typical.tcl > $(ECO1)/clock_typical.log 2>&1 || \
	  { tail -20 $(ECO1)/clock_typical.log; exit 1; }
	grep "^typical:" $@

$(ECO1)/released_clock_typical.txt: $(call eco1_stamps,$(ECO1_RELEASED)/final.odb $(ECO1_RELEASED)/final.spef \
    flow/eco1/clock_typical.tcl $(ECO1_COMMON) $(TILE_BUILD)/views/ldpc_tile_typical.lib)
	CLOCK_REPORT=$@ $(subst BUILD_DIR=$(ECO1_CLUSTER),BUILD_DIR=$(ECO1_RELEASED),$(ECO1_STAGE)) flow/eco1/clock_typical.tcl \
	  > $(ECO1)/released_clock_typical.log 2>&1 || { tail -20 $(ECO1)/released_clock_typical.log; exit 1; }
	grep "^typical:" $@

# PATCHED BENCH
# The patched copy's bench on its RTL, its wrap bench (ITERATION_COUNT
# started near 2^32 through the bench), and the wrap bench on a saturating
# counter, which must fail. The patched bench's registers run on a copy in
# which ITERATION_COUNT stores written data must fail too.
eco-bench: $(ECO1)/design.json
	signoff run signoff/ldpc_cluster_eco1.toml --only lock,design,bench --out build/checks/eco1_bench
	bash $(ECO1_SRC)/tests/iteration_wrap/run.sh $(ECO1_SRC) build/checks/eco1_wrap

eco-bench-fault: $(ECO1)/design.json flow/eco1/write_fault.sh
	bash $(ECO1_SRC)/tests/iteration_wrap/faults.sh $(ECO1_SRC) build/checks/eco1_wrap_fault
	THREADS=$(THREADS) bash flow/eco1/write_fault.sh $(ECO1_SRC) build/checks/eco1_write_fault

# OWN CHECKS AND SIMULATIONS OF THE ECO'D CLUSTER
# The same targets as for the released cluster, on the ECO's final files, the
# patched bench and the patched RTL; the tile is release 1.1's.
ECO1_OWN := build/checks/eco1_own
ECO1_BENCH_FILES := $(ECO1_SRC)/tb/ldpc_tb_pkg.sv $(ECO1_SRC)/tb/fakeram7_64x256.sv $(ECO1_SRC)/tb/ldpc_cluster_tb.sv \
  tests/gls/sram_enable_monitor.sv tests/gls/tile_clock_monitor.sv flow/eco1/trace.vlt
ECO1_OVERRIDES = OWN=$(ECO1_OWN) GLS_BUILD=$(ECO1_OWN)/gls \
  OWN_CLUSTER_DATABASE=$(ECO1_CLUSTER)/final.odb OWN_CLUSTER_NETLIST=$(ECO1_CLUSTER)/final.v \
  OWN_CLUSTER_SPEF=$(ECO1_CLUSTER)/final.spef GLS_CLUSTER_DIR=$(ECO1_CLUSTER) \
  GLS_BENCH_FILES="$(ECO1_BENCH_FILES)" GLS_RTL="$(addprefix $(ECO1_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))"

.PHONY: eco-checks eco-checks-fault eco-sims eco-signoff
# The mutant half of gls-clocks-fault and gls-handshake-fault copy the RTL by
# its frozen paths and compare the copy with rtl/, so they do not serve the
# patched copy; the checks themselves are unchanged since release 1.1, where
# both cases failed as they should.
ECO1_SIMS := gls-models gls-scan-tile gls-scan-cluster gls-scan-fault gls-sram gls-sram-fault gls-clocks \
  gls-handshake gls-power gls-power-fault gls-replay-fault
eco-sims: eco
	$(MAKE) --no-print-directory -k $(ECO1_SIMS) $(ECO1_OVERRIDES)

# The drop check takes its activity from the simulations' workload run, so
# eco-sims must have written it first; otherwise the check stops on the
# missing file (runs 033 and 036).
eco-checks: eco
	$(MAKE) --no-print-directory own-checks $(ECO1_OVERRIDES)

# The fault cases of our checks, on the ECO's files: each bad input is made
# from the ECO'd cluster's database, netlist or power (the drop check's fault
# scales the power that eco-checks wrote, so it runs after it).
eco-checks-fault: eco
	$(MAKE) --no-print-directory -k own-checks-fault $(ECO1_OVERRIDES)

# The sign-off reads the tile's typical view too, which make eco does not
# build.
eco-signoff: eco tile-views
	signoff run signoff/ldpc_cluster_eco1.toml

# HAND-OFF OF THE ECO'D CLUSTER
# The cluster's views from the ECO's final files; the tile's are release
# 1.1's.
.PHONY: eco-handoff eco-handoff-check
ECO1_HANDOFF = HANDOFF=$(ECO1)/handoff HANDOFF_CLUSTER=$(ECO1_CLUSTER)
eco-handoff: eco
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF)

eco-handoff-check: eco-handoff
	$(MAKE) --no-print-directory handoff-check $(ECO1_HANDOFF)
