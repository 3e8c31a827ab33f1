# ECO 2: the clock tree's neighbour tracks, metal only
# On ECO 1's final database, the nets that ECO 1 routed again and that couple
# to a clock tree net above ECO2_COUPLING_FF lose their wires and are routed
# again with the clock nets' neighbour tracks closed to them. No cell changes.
# The threshold is derived in the flow document (ECO 2).
ECO2 := build/eco2
ECO2_CLUSTER := $(ECO2)/ldpc_cluster
ECO2_STAMPS := $(ECO2)/stamps
include flow/eco2/settings.mk
eco2_stamps = $(patsubst %,$(ECO2_STAMPS)/%.sha256,$(1))

$(ECO2_STAMPS)/%.sha256: % cluster-force
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

ECO2_STAGE := SETTINGS=$(CLUSTER_SETTINGS) BUILD_DIR=$(ECO2_CLUSTER) ECO2_START=$(ECO1_CLUSTER)/final.odb \
  CLUSTER_TILE_FAST_LIB=$(CLUSTER_TILE_FAST_LIB) CLUSTER_TILE_LEF=$(CLUSTER_TILE_LEF) CLUSTER_TILE_LIB=$(CLUSTER_TILE_LIB) \
  PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) -no_init -exit -threads $(THREADS)

.PHONY: eco2 eco2-find eco2-route eco2-extract eco2-coupling eco2-coupling-fault eco2-clock-typical

eco2: $(ECO2_CLUSTER)/final.odb $(ECO2_CLUSTER)/final.gds $(ECO2_CLUSTER)/reports/final.png

# FIND
# The routing of every net in release 1.1's final database and in ECO 1's,
# and the nets that ECO 1 routed again whose coupling to a clock tree net in
# ECO 1's extraction is above the threshold.
eco2-find: $(ECO2_CLUSTER)/nets.txt

$(ECO2)/released_wires.txt: $(call eco2_stamps,$(ECO1_RELEASED)/final.odb flow/eco2/wires.tcl flow/eco2/digest.tcl)
	@mkdir -p $(ECO2)
	WIRES_DATABASE=$(ECO1_RELEASED)/final.odb WIRES_OUT=$@ $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  -log $(ECO2)/released_wires.log flow/eco2/wires.tcl

$(ECO2)/eco1_wires.txt: $(call eco2_stamps,$(ECO1_CLUSTER)/final.odb flow/eco2/wires.tcl flow/eco2/digest.tcl)
	@mkdir -p $(ECO2)
	WIRES_DATABASE=$(ECO1_CLUSTER)/final.odb WIRES_OUT=$@ $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  -log $(ECO2)/eco1_wires.log flow/eco2/wires.tcl

$(ECO2_CLUSTER)/nets.txt: $(call eco2_stamps,$(ECO2)/released_wires.txt $(ECO2)/eco1_wires.txt $(ECO1_CLUSTER)/eco_nets.txt \
    $(ECO1_CLUSTER)/final.spef flow/eco2/find.py flow/eco2/coupling.py flow/eco2/settings.mk)
	@mkdir -p $(ECO2_CLUSTER)/reports
	python3 flow/eco2/find.py --released $(ECO2)/released_wires.txt --eco1 $(ECO2)/eco1_wires.txt \
	  --eco1-nets $(ECO1_CLUSTER)/eco_nets.txt --spef $(ECO1_CLUSTER)/final.spef --threshold $(ECO2_COUPLING_FF) \
	  --out $(ECO2_CLUSTER) > $(ECO2_CLUSTER)/reports/find.txt
	cat $(ECO2_CLUSTER)/reports/find.txt | head -5

$(ECO2_CLUSTER)/eco1_routed.txt $(ECO2_CLUSTER)/clocks.txt: $(ECO2_CLUSTER)/nets.txt ;

# ROUTE
# The picked nets and the nets at risk, with blockages on the clock tree's
# neighbour tracks for the route alone.
eco2-route: $(ECO2_CLUSTER)/1_route.odb

$(ECO2_CLUSTER)/1_route.odb: $(call eco2_stamps,$(ECO2_CLUSTER)/nets.txt $(ECO1_CLUSTER)/final.odb flow/eco2/route.tcl \
    flow/eco2/shapes.py flow/eco2/blockages.py flow/eco2/digest.tcl flow/common/eco_pins.tcl $(ECO1_COMMON))
	$(ECO2_STAGE) -log $(ECO2_CLUSTER)/route.log flow/eco2/route.tcl

$(ECO2_CLUSTER)/routed.txt: $(ECO2_CLUSTER)/1_route.odb ;

# EXTRACT
# The final database, netlist and parasitics, and the report at every
# corner.
eco2-extract: $(ECO2_CLUSTER)/final.odb

$(ECO2_CLUSTER)/final.odb: $(call eco2_stamps,$(ECO2_CLUSTER)/1_route.odb flow/eco2/extract.tcl $(ECO1_COMMON))
	$(ECO2_STAGE) -log $(ECO2_CLUSTER)/extract.log flow/eco2/extract.tcl

$(ECO2_CLUSTER)/final.def $(ECO2_CLUSTER)/final.spef $(ECO2_CLUSTER)/final.v: $(ECO2_CLUSTER)/final.odb ;

# STREAM
$(ECO2_CLUSTER)/final.gds: $(call eco2_stamps,$(ECO2_CLUSTER)/final.def flow/ldpc_cluster/stream.py \
    $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_GDS))
	$(PYTHON_EXE) flow/ldpc_cluster/stream.py $(ECO2_CLUSTER)/final.def $@ ldpc_cluster $(CLUSTER_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CLUSTER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,$(CLUSTER_VT),$(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(CLUSTER_TILE_LEF) $(CLUSTER_PLATFORM)/lef/fakeram7_64x256.lef \
	  --gds $(foreach vt,$(CLUSTER_VT),$(CLUSTER_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CLUSTER_TILE_GDS) \
	  --black-box fakeram7_64x256

$(ECO2_CLUSTER)/reports/final.png: $(call eco2_stamps,$(ECO2_CLUSTER)/final.gds flow/common/route_picture.py)
	$(PYTHON_EXE) flow/common/route_picture.py $(ECO2_CLUSTER)/final.gds $@

# COUPLING CHECK
# No net that ECO 1 or ECO 2 routed couples to a clock tree net above the
# threshold in ECO 2's extraction. The fault case is ECO 1's final
# extraction, which must fail on eco1_h295 and the clock trunk's first net.
ECO2_COUPLING := build/checks/eco2_coupling
eco2-coupling: eco2
	@mkdir -p $(ECO2_COUPLING)
	cat $(ECO2_CLUSTER)/eco1_routed.txt $(ECO2_CLUSTER)/routed.txt | sort -u > $(ECO2_COUPLING)/nets.txt
	python3 flow/eco2/coupling.py $(ECO2_CLUSTER)/final.spef --nets $(ECO2_COUPLING)/nets.txt \
	  --clocks $(ECO2_CLUSTER)/clocks.txt --threshold $(ECO2_COUPLING_FF) --out $(ECO2_COUPLING)/pairs.txt
	@echo "PASS  eco2-coupling: no ECO net above $(ECO2_COUPLING_FF) fF to a clock tree net"

eco2-coupling-fault: eco2-find
	@mkdir -p $(ECO2_COUPLING)_fault
	if python3 flow/eco2/coupling.py $(ECO1_CLUSTER)/final.spef --nets $(ECO2_CLUSTER)/eco1_routed.txt \
	  --clocks $(ECO2_CLUSTER)/clocks.txt --threshold $(ECO2_COUPLING_FF) > $(ECO2_COUPLING)_fault/check.log; then \
	  cat $(ECO2_COUPLING)_fault/check.log; echo "FAIL  eco2-coupling-fault: ECO 1's extraction passed"; exit 1; fi
	grep -q '^above $(ECO2_COUPLING_FF) fF: eco1_h295 to tile_clock_root_net: ' $(ECO2_COUPLING)_fault/check.log
	@echo "PASS  eco2-coupling-fault: ECO 1's extraction fails, eco1_h295 to tile_clock_root_net among its pairs"

# CLOCK ARRIVALS AT TT
eco2-clock-typical: $(ECO2_CLUSTER)/reports/clock_typical.txt

$(ECO2_CLUSTER)/reports/clock_typical.txt: $(call eco2_stamps,$(ECO2_CLUSTER)/final.odb $(ECO2_CLUSTER)/final.spef \
    flow/eco1/clock_typical.tcl $(ECO1_COMMON) $(TILE_BUILD)/views/ldpc_tile_typical.lib)
	CLOCK_REPORT=$@ $(ECO2_STAGE) flow/eco1/clock_typical.tcl > $(ECO2)/clock_typical.log 2>&1 || \
	  { tail -20 $(ECO2)/clock_typical.log; exit 1; }
	grep "^typical:" $@

# OWN CHECKS AND SIMULATIONS OF ECO 2'S CLUSTER
# As for ECO 1 (flow/eco1.mk), on ECO 2's final files: the netlist is ECO
# 1's, the wires and parasitics are ECO 2's.
ECO2_OWN := build/checks/eco2_own
ECO2_OVERRIDES = OWN=$(ECO2_OWN) GLS_BUILD=$(ECO2_OWN)/gls \
  OWN_CLUSTER_DATABASE=$(ECO2_CLUSTER)/final.odb OWN_CLUSTER_NETLIST=$(ECO2_CLUSTER)/final.v \
  OWN_CLUSTER_SPEF=$(ECO2_CLUSTER)/final.spef GLS_CLUSTER_DIR=$(ECO2_CLUSTER) \
  GLS_BENCH_FILES="$(ECO1_BENCH_FILES)" GLS_RTL="$(addprefix $(ECO1_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))"

.PHONY: eco2-sims eco2-checks eco2-checks-fault eco2-signoff eco2-handoff eco2-handoff-check
eco2-sims: eco2 eco-src
	$(MAKE) --no-print-directory -k own-sims $(ECO2_OVERRIDES)

# The drop check takes its activity from eco2-sims' workload run.
eco2-checks: eco2
	$(MAKE) --no-print-directory own-checks $(ECO2_OVERRIDES)

eco2-checks-fault: eco2
	$(MAKE) --no-print-directory -k own-checks-fault $(ECO2_OVERRIDES)

eco2-signoff: eco2 tile-views
	signoff run signoff/ldpc_cluster_eco2.toml --out build/signoff/ldpc_cluster_eco2

# HAND-OFF OF ECO 2'S CLUSTER
ECO2_HANDOFF = HANDOFF=$(ECO2)/handoff HANDOFF_CLUSTER=$(ECO2_CLUSTER)
eco2-handoff: eco2
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF)

eco2-handoff-check: eco2-handoff
	$(MAKE) --no-print-directory handoff-check $(ECO2_HANDOFF)
