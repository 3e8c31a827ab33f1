# TOOLS
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
# The stage scripts read the kit through the environment.
export FLOW_HOME
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# INPUTS
# The tile is a black box here, timed and placed from the views of its flow.
CLUSTER_BUILD ?= build/ldpc_cluster
CLUSTER_TILE_LEF ?= build/ldpc_tile/views/ldpc_tile.lef
CLUSTER_TILE_LIB ?= build/ldpc_tile/views/ldpc_tile_slow.lib
# The tile's own RTL stays out of the top's synthesis, which takes the tile
# from its Liberty view. Given both, slang passes the tile's genvars to the
# black box as parameters, and elaboration stops.
CLUSTER_RTL ?= $(filter-out rtl/ldpc_tile%.sv rtl/ldpc_var_node.sv rtl/ldpc_check_nodes.sv rtl/ldpc_noise.sv, \
  $(sort $(wildcard rtl/*.sv)))
CLUSTER_STAMPS := $(CLUSTER_BUILD)/stamps
CLUSTER_ORFS := $(CLUSTER_BUILD)/orfs
CLUSTER_SDC := constraints/ldpc_cluster.sdc
CLUSTER_SETTINGS := flow/ldpc_cluster/settings.tcl
CLUSTER_COMMON := $(CLUSTER_SETTINGS) flow/common/load.tcl flow/common/report.tcl \
  $(CLUSTER_SDC) $(CLUSTER_TILE_LIB)
CLUSTER_STAGE := SETTINGS=$(CLUSTER_SETTINGS) BUILD_DIR=$(CLUSTER_BUILD) \
  CLUSTER_TILE_LEF=$(CLUSTER_TILE_LEF) CLUSTER_TILE_LIB=$(CLUSTER_TILE_LIB) \
  $(OPENROAD) -no_init -exit -threads $(THREADS)

# A stage depends on the hashes of its inputs, each kept in a stamp that is
# rewritten only when the hash changes, so that a new date alone reruns nothing.
# This file is an input only of synthesis, whose recipe passes settings on the
# command line, so that a new target here reruns no later stage.
cluster_stamps = $(patsubst %,$(CLUSTER_STAMPS)/%.sha256,$(1))

$(CLUSTER_STAMPS)/%.sha256: % cluster-force
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

cluster-force:

.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-global-place cluster-place cluster-bumps

# SYNTHESIS
# DONT_USE_CELLS is given here because the platform's config.mk overwrites it.
cluster-synth: $(CLUSTER_BUILD)/synth.v

$(CLUSTER_BUILD)/synth.v: $(call cluster_stamps,$(CLUSTER_RTL) $(CLUSTER_SDC) flow/ldpc_cluster/config.mk flow/cluster.mk \
    $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_LIB))
	rm -rf $(CLUSTER_ORFS)
	mkdir -p $(CLUSTER_ORFS) $(CLUSTER_BUILD)/reports
	$(MAKE) -C $(CLUSTER_ORFS) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/ldpc_cluster/config.mk) \
	  VERILOG_FILES="$(abspath $(CLUSTER_RTL))" \
	  SDC_FILE=$(abspath $(CLUSTER_SDC)) \
	  CLUSTER_TILE_LEF=$(abspath $(CLUSTER_TILE_LEF)) CLUSTER_TILE_LIB=$(abspath $(CLUSTER_TILE_LIB)) \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	  RESULTS_DIR=$(abspath $(CLUSTER_ORFS))/results LOG_DIR=$(abspath $(CLUSTER_ORFS))/logs \
	  OBJECTS_DIR=$(abspath $(CLUSTER_ORFS))/objects REPORTS_DIR=$(abspath $(CLUSTER_ORFS))/reports \
	  NUM_CORES=$(THREADS) synth
	cp $(CLUSTER_ORFS)/reports/synth_stat.txt $(CLUSTER_BUILD)/reports/synth_stat.txt
	cp $(CLUSTER_ORFS)/results/1_2_yosys.v $@

# FLOORPLAN
cluster-floorplan: $(CLUSTER_BUILD)/2_floorplan.odb

$(CLUSTER_BUILD)/2_floorplan.odb: $(call cluster_stamps,$(CLUSTER_BUILD)/synth.v flow/ldpc_cluster/floorplan.tcl \
    flow/common/scan_swap.tcl $(CLUSTER_TILE_LEF) $(CLUSTER_COMMON))
	$(CLUSTER_STAGE) -log $(CLUSTER_BUILD)/floorplan.log flow/ldpc_cluster/floorplan.tcl

# POWER GRID
cluster-pdn: $(CLUSTER_BUILD)/3_pdn.odb

$(CLUSTER_BUILD)/3_pdn.odb: $(call cluster_stamps,$(CLUSTER_BUILD)/2_floorplan.odb flow/ldpc_cluster/pdn.tcl \
    flow/ldpc_cluster/bumps.tcl $(CLUSTER_COMMON))
	$(CLUSTER_STAGE) -log $(CLUSTER_BUILD)/pdn.log flow/ldpc_cluster/pdn.tcl

# The bump feed points, as the sources of the grid for sign-off.
cluster-bumps: $(CLUSTER_BUILD)/reports/power_sources.toml

$(CLUSTER_BUILD)/reports/power_sources.toml: $(call cluster_stamps,$(CLUSTER_BUILD)/3_pdn.odb \
    flow/ldpc_cluster/bump_sources.tcl flow/ldpc_cluster/bumps.tcl $(CLUSTER_SETTINGS))
	$(CLUSTER_STAGE) -log $(CLUSTER_BUILD)/bump_sources.log flow/ldpc_cluster/bump_sources.tcl

# PLACEMENT
# Global placement fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or a supply pin on no net.
cluster-global-place: $(CLUSTER_BUILD)/4_1_global.odb

$(CLUSTER_BUILD)/4_1_global.odb: $(call cluster_stamps,$(CLUSTER_BUILD)/3_pdn.odb flow/ldpc_cluster/global_place.tcl \
    flow/ldpc_cluster/scan_stitch.tcl $(CLUSTER_COMMON))
	$(CLUSTER_STAGE) -log $(CLUSTER_BUILD)/global_place.log flow/ldpc_cluster/global_place.tcl

cluster-place: $(CLUSTER_BUILD)/4_place.odb $(CLUSTER_BUILD)/reports/place.png

$(CLUSTER_BUILD)/4_place.odb: $(call cluster_stamps,$(CLUSTER_BUILD)/4_1_global.odb flow/ldpc_cluster/detail_place.tcl \
    $(CLUSTER_COMMON))
	$(CLUSTER_STAGE) -log $(CLUSTER_BUILD)/detail_place.log flow/ldpc_cluster/detail_place.tcl

$(CLUSTER_BUILD)/reports/place.png: $(call cluster_stamps,$(CLUSTER_BUILD)/4_place.odb flow/ldpc_cluster/picture.py)
	CLUSTER_TILE_LEF=$(CLUSTER_TILE_LEF) $(PYTHON_EXE) flow/ldpc_cluster/picture.py $(CLUSTER_BUILD)/4_place.def $@

# CLOCK TREE
# From here on every stage loads the slow and the fast corner, with the
# tile's view of each.
CLUSTER_TILE_FAST_LIB ?= $(subst _slow.lib,_fast.lib,$(CLUSTER_TILE_LIB))
CLUSTER_ROUTE_COMMON := $(CLUSTER_COMMON) $(CLUSTER_TILE_FAST_LIB) flow/common/corner_report.tcl \
  flow/ldpc_cluster/macros.tcl flow/ldpc_cluster/clock_report.tcl
CLUSTER_ROUTE_STAGE := CLUSTER_TILE_FAST_LIB=$(CLUSTER_TILE_FAST_LIB) $(CLUSTER_STAGE)

.PHONY: cluster-cts cluster-grt cluster-route cluster-eco cluster-eco-hold cluster-final

cluster-cts: $(CLUSTER_BUILD)/5_cts.odb

$(CLUSTER_BUILD)/5_cts.odb: $(call cluster_stamps,$(CLUSTER_BUILD)/4_place.odb flow/ldpc_cluster/cts.tcl \
    $(CLUSTER_ROUTE_COMMON))
	$(CLUSTER_ROUTE_STAGE) -log $(CLUSTER_BUILD)/cts.log flow/ldpc_cluster/cts.tcl

# ROUTING
cluster-grt: $(CLUSTER_BUILD)/6_1_grt.odb

$(CLUSTER_BUILD)/6_1_grt.odb: $(call cluster_stamps,$(CLUSTER_BUILD)/5_cts.odb flow/ldpc_cluster/global_route.tcl \
    $(CLUSTER_ROUTE_COMMON))
	$(CLUSTER_ROUTE_STAGE) -log $(CLUSTER_BUILD)/global_route.log flow/ldpc_cluster/global_route.tcl

cluster-route: $(CLUSTER_BUILD)/6_route.odb

$(CLUSTER_BUILD)/6_route.odb: $(call cluster_stamps,$(CLUSTER_BUILD)/6_1_grt.odb flow/ldpc_cluster/detail_route.tcl \
    $(CLUSTER_ROUTE_COMMON))
	$(CLUSTER_ROUTE_STAGE) -log $(CLUSTER_BUILD)/detail_route.log flow/ldpc_cluster/detail_route.tcl

# ECO
# On the routed database and its extracted parasitics: the tile gates swapped,
# slow clock sinks buffered, the tiles lined up with the top's registers
# again, slew, setup and hold repaired, the new cells legalized, and the nets
# of changed cells and of pins at risk routed again.
cluster-eco: $(CLUSTER_BUILD)/6_eco.odb

$(CLUSTER_BUILD)/6_eco.odb: $(call cluster_stamps,$(CLUSTER_BUILD)/6_route.odb $(CLUSTER_BUILD)/6_route.spef \
    flow/ldpc_cluster/eco.tcl flow/ldpc_cluster/eco_route.tcl flow/common/eco_pins.tcl flow/ldpc_cluster/tile_alignment.tcl \
    $(CLUSTER_ROUTE_COMMON))
	$(CLUSTER_ROUTE_STAGE) -log $(CLUSTER_BUILD)/eco.log flow/ldpc_cluster/eco.tcl

$(CLUSTER_BUILD)/6_route.spef: $(CLUSTER_BUILD)/6_route.odb ;

# The tiles lined up, an early top gate group delayed, slew on the routed
# wires and hold repaired once more on the parasitics extracted after the
# ECO's route, and the changed nets routed again.
cluster-eco-hold: $(CLUSTER_BUILD)/6_eco_hold.odb

$(CLUSTER_BUILD)/6_eco_hold.odb: $(call cluster_stamps,$(CLUSTER_BUILD)/6_eco.odb $(CLUSTER_BUILD)/6_eco.spef \
    flow/ldpc_cluster/eco_hold.tcl flow/ldpc_cluster/eco_route.tcl flow/common/eco_pins.tcl \
    flow/ldpc_cluster/tile_alignment.tcl flow/ldpc_cluster/gate_alignment.tcl flow/ldpc_cluster/routed_slew.tcl \
    $(CLUSTER_ROUTE_COMMON))
	$(CLUSTER_ROUTE_STAGE) -log $(CLUSTER_BUILD)/eco_hold.log flow/ldpc_cluster/eco_hold.tcl

$(CLUSTER_BUILD)/6_eco.spef: $(CLUSTER_BUILD)/6_eco.odb ;

# FINISH
# Fill, the final database with its DEF, netlist and SPEF, the GDS with the
# tile's layout and a picture of the routed cluster. The kit ships no layout
# of the bank, which stays an empty cell of the GDS.
CLUSTER_PLATFORM := $(FLOW_HOME)/platforms/asap7
CLUSTER_TILE_GDS ?= build/ldpc_tile/final.gds
CLUSTER_VT := R L

cluster-final: $(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.gds $(CLUSTER_BUILD)/reports/final.png

$(CLUSTER_BUILD)/final.odb: $(call cluster_stamps,$(CLUSTER_BUILD)/6_eco_hold.odb flow/ldpc_cluster/finish.tcl \
    $(CLUSTER_ROUTE_COMMON))
	$(CLUSTER_ROUTE_STAGE) -log $(CLUSTER_BUILD)/finish.log flow/ldpc_cluster/finish.tcl

$(CLUSTER_BUILD)/final.def $(CLUSTER_BUILD)/final.spef $(CLUSTER_BUILD)/final.v: $(CLUSTER_BUILD)/final.odb ;

$(CLUSTER_BUILD)/final.gds: $(call cluster_stamps,$(CLUSTER_BUILD)/final.def flow/ldpc_cluster/stream.py \
    $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_GDS))
	$(PYTHON_EXE) flow/ldpc_cluster/stream.py $(CLUSTER_BUILD)/final.def $@ ldpc_cluster $(CLUSTER_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CLUSTER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,$(CLUSTER_VT),$(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(CLUSTER_TILE_LEF) $(CLUSTER_PLATFORM)/lef/fakeram7_64x256.lef \
	  --gds $(foreach vt,$(CLUSTER_VT),$(CLUSTER_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CLUSTER_TILE_GDS) \
	  --black-box fakeram7_64x256

$(CLUSTER_BUILD)/reports/final.png: $(call cluster_stamps,$(CLUSTER_BUILD)/final.gds flow/common/route_picture.py)
	$(PYTHON_EXE) flow/common/route_picture.py $(CLUSTER_BUILD)/final.gds $@
