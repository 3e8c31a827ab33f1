# TOOLS
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
# The stage scripts read the kit through the environment.
export FLOW_HOME
OPENROAD ?= openroad
PYTHON_EXE ?= python3

.DELETE_ON_ERROR:

# INPUTS
TILE_BUILD := build/ldpc_tile
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_ORFS := $(TILE_BUILD)/orfs
TILE_RTL := rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/ldpc_tile*.sv)) \
  rtl/ldpc_var_node.sv rtl/ldpc_check_nodes.sv rtl/ldpc_noise.sv
TILE_SETTINGS := flow/ldpc_tile/settings.tcl
TILE_COMMON := flow/common/load.tcl flow/common/report.tcl
TILE_STAGE := SETTINGS=$(TILE_SETTINGS) BUILD_DIR=$(TILE_BUILD) $(OPENROAD) -no_init -exit -threads $(THREADS)

# A stage depends on the hashes of its inputs, each kept in a stamp that is
# rewritten only when the hash changes, so that a new date alone reruns nothing.
# This file is an input only of the recipes that pass settings on the command
# line (synthesis and views), so that a new target here reruns no stage.
tile_stamps = $(patsubst %,$(TILE_STAMPS)/%.sha256,$(1))

$(TILE_STAMPS)/%.sha256: % tile-force
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

tile-force:

.PHONY: tile-synth tile-floorplan tile-pdn tile-global-place tile-place tile-floorplan-check tile-floorplan-check-fault \
  check-floorplan check-floorplan-fault tile-cts tile-grt tile-route tile-final tile-views

# SYNTHESIS
# DONT_USE_CELLS is given here because the platform's config.mk overwrites it.
# DFFHQx4 has no scan twin, so the flops map to DFFHQNx1 for the scan swap.
tile-synth: $(TILE_BUILD)/synth.v

$(TILE_BUILD)/synth.v: $(call tile_stamps,$(TILE_RTL) constraints/ldpc_tile.sdc flow/ldpc_tile/config.mk flow/tile.mk)
	rm -rf $(TILE_ORFS)
	mkdir -p $(TILE_ORFS) $(TILE_BUILD)/reports
	$(MAKE) -C $(TILE_ORFS) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/ldpc_tile/config.mk) \
	  VERILOG_FILES="$(abspath $(TILE_RTL))" \
	  SDC_FILE=$(abspath constraints/ldpc_tile.sdc) \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	  RESULTS_DIR=$(abspath $(TILE_ORFS))/results LOG_DIR=$(abspath $(TILE_ORFS))/logs \
	  OBJECTS_DIR=$(abspath $(TILE_ORFS))/objects REPORTS_DIR=$(abspath $(TILE_ORFS))/reports \
	  NUM_CORES=$(THREADS) synth
	cp $(TILE_ORFS)/reports/synth_stat.txt $(TILE_BUILD)/reports/synth_stat.txt
	cp $(TILE_ORFS)/results/1_2_yosys.v $@

# FLOORPLAN
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb

$(TILE_BUILD)/2_floorplan.odb: $(call tile_stamps,$(TILE_BUILD)/synth.v flow/ldpc_tile/floorplan.tcl \
    flow/common/scan_swap.tcl constraints/ldpc_tile.sdc $(TILE_SETTINGS) $(TILE_COMMON))
	$(TILE_STAGE) -log $(TILE_BUILD)/floorplan.log flow/ldpc_tile/floorplan.tcl

# POWER GRID
tile-pdn: $(TILE_BUILD)/3_pdn.odb

$(TILE_BUILD)/3_pdn.odb: $(call tile_stamps,$(TILE_BUILD)/2_floorplan.odb flow/ldpc_tile/pdn.tcl \
    constraints/ldpc_tile.sdc $(TILE_SETTINGS) $(TILE_COMMON))
	$(TILE_STAGE) -log $(TILE_BUILD)/pdn.log flow/ldpc_tile/pdn.tcl

# PLACEMENT
# Global placement fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro, a supply pin on no net or a broken grid.
tile-global-place: $(TILE_BUILD)/4_1_global.odb

$(TILE_BUILD)/4_1_global.odb: $(call tile_stamps,$(TILE_BUILD)/3_pdn.odb flow/common/global_place.tcl \
    flow/common/scan_stitch.tcl constraints/ldpc_tile.sdc $(TILE_SETTINGS) $(TILE_COMMON))
	$(TILE_STAGE) -log $(TILE_BUILD)/global_place.log flow/common/global_place.tcl

tile-place: $(TILE_BUILD)/4_place.odb $(TILE_BUILD)/reports/place.png

$(TILE_BUILD)/4_place.odb: $(call tile_stamps,$(TILE_BUILD)/4_1_global.odb flow/common/detail_place.tcl \
    constraints/ldpc_tile.sdc $(TILE_SETTINGS) $(TILE_COMMON))
	$(TILE_STAGE) -log $(TILE_BUILD)/detail_place.log flow/common/detail_place.tcl

$(TILE_BUILD)/reports/place.png: $(call tile_stamps,$(TILE_BUILD)/4_place.odb flow/common/picture.py)
	$(PYTHON_EXE) flow/common/picture.py $(TILE_BUILD)/4_place.def $@ \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[RL]_1x_*.lef)

# CLOCK TREE
# From here on every stage loads the slow and the fast corner.
TILE_ROUTE_COMMON := flow/common/load.tcl flow/common/corner_report.tcl

tile-cts: $(TILE_BUILD)/5_cts.odb

$(TILE_BUILD)/5_cts.odb: $(call tile_stamps,$(TILE_BUILD)/4_place.odb flow/ldpc_tile/cts.tcl \
    constraints/ldpc_tile.sdc $(TILE_SETTINGS) $(TILE_ROUTE_COMMON))
	$(TILE_STAGE) -log $(TILE_BUILD)/cts.log flow/ldpc_tile/cts.tcl

# ROUTING
tile-grt: $(TILE_BUILD)/6_1_grt.odb

$(TILE_BUILD)/6_1_grt.odb: $(call tile_stamps,$(TILE_BUILD)/5_cts.odb flow/common/global_route.tcl \
    constraints/ldpc_tile.sdc $(TILE_SETTINGS) $(TILE_ROUTE_COMMON))
	$(TILE_STAGE) -log $(TILE_BUILD)/global_route.log flow/common/global_route.tcl

tile-route: $(TILE_BUILD)/6_route.odb

$(TILE_BUILD)/6_route.odb: $(call tile_stamps,$(TILE_BUILD)/6_1_grt.odb flow/common/detail_route.tcl \
    constraints/ldpc_tile.sdc $(TILE_SETTINGS) $(TILE_ROUTE_COMMON))
	$(TILE_STAGE) -log $(TILE_BUILD)/detail_route.log flow/common/detail_route.tcl

$(TILE_BUILD)/6_route.spef: $(TILE_BUILD)/6_route.odb ;

# FINISH
# The ECO on the routed tile (scan flop sizing, scan_en buffering, setup and
# hold repair, legalization and an incremental route), then fill, the final
# database with its DEF, netlist and SPEF, the GDS and a picture.
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_VT := R L

tile-final: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds $(TILE_BUILD)/reports/final.png

$(TILE_BUILD)/final.odb: $(call tile_stamps,$(TILE_BUILD)/6_route.odb $(TILE_BUILD)/6_route.spef flow/ldpc_tile/eco.tcl \
    flow/common/eco_pins.tcl constraints/ldpc_tile.sdc $(TILE_SETTINGS) $(TILE_ROUTE_COMMON))
	$(TILE_STAGE) -log $(TILE_BUILD)/eco.log flow/ldpc_tile/eco.tcl

$(TILE_BUILD)/final.def $(TILE_BUILD)/final.spef $(TILE_BUILD)/final.v: $(TILE_BUILD)/final.odb ;

$(TILE_BUILD)/final.gds: $(call tile_stamps,$(TILE_BUILD)/final.def flow/common/stream.py)
	$(PYTHON_EXE) flow/common/stream.py $(TILE_BUILD)/final.def $@ ldpc_tile $(TILE_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TILE_VT),$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --gds $(foreach vt,$(TILE_VT),$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/reports/final.png: $(call tile_stamps,$(TILE_BUILD)/final.gds flow/common/route_picture.py)
	$(PYTHON_EXE) flow/common/route_picture.py $(TILE_BUILD)/final.gds $@

# VIEWS
# Abstract and timing views of the routed tile for the cluster, one session
# a corner. The abstract comes from the slow session.
TILE_VIEWS := $(foreach corner,slow fast typical,$(TILE_BUILD)/views/ldpc_tile_$(corner).lib)

tile-views: $(TILE_VIEWS) $(TILE_BUILD)/views/ldpc_tile.lef

$(TILE_BUILD)/views/ldpc_tile_%.lib: $(call tile_stamps,$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef \
    flow/ldpc_tile/views.tcl flow/common/hold_view.tcl constraints/ldpc_tile.sdc $(TILE_SETTINGS) flow/common/load.tcl flow/tile.mk)
	mkdir -p $(TILE_BUILD)/views
	VIEW_CORNER=$* $(TILE_STAGE) -log $(TILE_BUILD)/views/$*.log flow/ldpc_tile/views.tcl

$(TILE_BUILD)/views/ldpc_tile.lef: $(TILE_BUILD)/views/ldpc_tile_slow.lib ;

# FLOORPLAN CHECK
TILE_CHECKED ?= $(TILE_BUILD)/4_place.odb

tile-floorplan-check: $(TILE_CHECKED)
	CHECK_DATABASE=$(TILE_CHECKED) CHECK_SETTINGS=$(TILE_SETTINGS) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a copy of the tile whose pins were moved to the
# north edge, and for that reason alone.
tile-floorplan-check-fault: $(TILE_CHECKED)
	mkdir -p $(TILE_BUILD)/cases
	SOURCE_DATABASE=$(TILE_CHECKED) CASE_DATABASE=$(TILE_BUILD)/cases/pins_north.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_pins_north.tcl
	if CHECK_DATABASE=$(TILE_BUILD)/cases/pins_north.odb CHECK_SETTINGS=$(TILE_SETTINGS) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(TILE_BUILD)/cases/pins_north.log 2>&1; then \
	  echo "tile-floorplan-check-fault: the check passed a tile with its pins on the north edge"; exit 1; \
	fi
	test "$$(grep -c '^FAIL' $(TILE_BUILD)/cases/pins_north.log)" = 1
	grep '^FAIL  pin sides' $(TILE_BUILD)/cases/pins_north.log

check-floorplan: tile-floorplan-check
check-floorplan-fault: tile-floorplan-check-fault
