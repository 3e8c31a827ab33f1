# TOOLS
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD ?= openroad
PYTHON_EXE ?= python3
HANDOFF_OPENROAD := $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_STA := sta -no_init -no_splash -exit

# INPUTS
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TILE := build/ldpc_tile
HANDOFF_CLUSTER := build/ldpc_cluster
HANDOFF_TILE_LIBS := $(foreach corner,slow typical fast,$(HANDOFF_TILE)/views/ldpc_tile_$(corner).lib)
HANDOFF_BANK_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
HANDOFF_SOURCES := constraints/ldpc_cluster.sdc flow/ldpc_cluster/settings.tcl flow/common/load.tcl flow/common/hold_view.tcl

# The final files of both levels are hashed into stamps here and never named
# as prerequisites, because the flow's own rules would then build them again
# whenever a stage script has changed since the run that made them.
handoff_stamps = $(patsubst %,$(HANDOFF_WORK)/stamps/%.sha256,$(1))

$(HANDOFF_WORK)/stamps/%.sha256: handoff-force
	@test -f $* || { echo "handoff: $* is missing (the final files come from make tile-final tile-views cluster-final)"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PRECIOUS: $(HANDOFF_WORK)/stamps/%.sha256
handoff-force:

.PHONY: handoff handoff-check handoff-check-fault

# VIEWS
HANDOFF_LIBS := $(foreach corner,slow typical fast,$(HANDOFF)/ldpc_cluster_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,func shift,$(HANDOFF)/ldpc_cluster_$(mode).sdc)
HANDOFF_VIEWS := $(foreach level,ldpc_cluster ldpc_tile,$(foreach kind,gds v spef,$(HANDOFF)/$(level).$(kind))) \
  $(HANDOFF)/ldpc_cluster.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS)

handoff: $(HANDOFF_VIEWS)

# LAYOUT, NETLISTS AND PARASITICS
# Copies of the final files. The cluster's GDS already holds the tile's
# layout, which its stream step reads in, and the bank is an empty cell there,
# since the kit has no layout of it. ASAP7 has one RC rule set, with no
# separate minimum or maximum extraction, so one SPEF a level, extracted with
# the kit's rules in the finish stage, serves SS, TT and FF.
$(HANDOFF)/ldpc_cluster.%: $(call handoff_stamps,$(HANDOFF_CLUSTER)/final.%)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_CLUSTER)/final.$* $@

$(HANDOFF)/ldpc_tile.%: $(call handoff_stamps,$(HANDOFF_TILE)/final.%)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_TILE)/final.$* $@

# TIMING VIEWS AND ABSTRACT
# One session a corner on the routed cluster and its parasitics, with the
# tile's view of that corner. The slow session also writes the abstract.
HANDOFF_SESSION := HANDOFF_CLUSTER=$(HANDOFF_CLUSTER) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
  CLUSTER_TILE_LEF=$(HANDOFF_TILE)/views/ldpc_tile.lef CLUSTER_TILE_LIB=$(HANDOFF_TILE)/views/ldpc_tile_slow.lib \
  $(HANDOFF_OPENROAD)

$(HANDOFF)/ldpc_cluster_%.lib: $(call handoff_stamps,$(HANDOFF_CLUSTER)/final.odb $(HANDOFF_CLUSTER)/final.spef \
    $(HANDOFF_TILE_LIBS) flow/handoff/views.tcl $(HANDOFF_SOURCES))
	mkdir -p $(HANDOFF_WORK)
	VIEW_CORNER=$* $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/views_$*.log flow/handoff/views.tcl

$(HANDOFF)/ldpc_cluster.lef: $(HANDOFF)/ldpc_cluster_slow.lib ;

# CONSTRAINTS
# One session a mode, with all three corners loaded.
$(HANDOFF)/ldpc_cluster_%.sdc: $(call handoff_stamps,$(HANDOFF_CLUSTER)/final.odb $(HANDOFF_CLUSTER)/final.spef \
    $(HANDOFF_TILE_LIBS) flow/handoff/sdc.tcl flow/ldpc_cluster/clock_report.tcl scripts/kit_timing.tcl \
    scripts/icg_liberty.py $(HANDOFF_SOURCES))
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_MODE=$* $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/sdc_$*.log flow/handoff/sdc.tcl

# READ-BACK
# Fresh sessions read the views in build/handoff as they stand, so that a
# missing view fails here rather than being built. The cluster's netlist is
# linked with the tile's slow view and the bank's typical view. A check counts
# as passed only with exit status 0, a PASS line and no FAIL line.
HANDOFF_MACRO_LIBS := $(HANDOFF_TILE)/views/ldpc_tile_slow.lib $(HANDOFF_BANK_LIB)

handoff_ports = CHECK_LEF=$(1) CHECK_LIBS="$(HANDOFF_LIBS)" CHECK_NETLIST=$(HANDOFF)/ldpc_cluster.v \
  CLUSTER_TILE_LEF=$(HANDOFF_TILE)/views/ldpc_tile.lef CLUSTER_TILE_LIB=$(HANDOFF_TILE)/views/ldpc_tile_slow.lib \
  $(HANDOFF_OPENROAD) flow/handoff/check_ports.tcl
handoff_cluster_spef = CHECK_TOP=ldpc_cluster CHECK_NETLIST=$(HANDOFF)/ldpc_cluster.v CHECK_SPEF=$(1) \
  CHECK_MACRO_LIBS="$(HANDOFF_MACRO_LIBS)" $(HANDOFF_STA) flow/handoff/check_spef.tcl
handoff_tile_spef = CHECK_TOP=ldpc_tile CHECK_NETLIST=$(HANDOFF)/ldpc_tile.v CHECK_SPEF=$(1) \
  $(HANDOFF_STA) flow/handoff/check_spef.tcl
handoff_sdc = CHECK_SDC=$(1) CHECK_NETLIST=$(HANDOFF)/ldpc_cluster.v CHECK_MACRO_LIBS="$(HANDOFF_MACRO_LIBS)" \
  $(HANDOFF_STA) flow/handoff/check_sdc.tcl
handoff_run = { $(2) > $(HANDOFF_WORK)/check/$(1).log 2>&1 && grep -q '^PASS  ' $(HANDOFF_WORK)/check/$(1).log \
  && ! grep -q '^FAIL  ' $(HANDOFF_WORK)/check/$(1).log; } || failed="$$failed $(1)"; \
  grep -E '^(PASS|FAIL)  ' $(HANDOFF_WORK)/check/$(1).log || tail -5 $(HANDOFF_WORK)/check/$(1).log;

handoff-check:
	@mkdir -p $(HANDOFF_WORK)/check
	@failed=""; \
	$(call handoff_run,ports,$(call handoff_ports,$(HANDOFF)/ldpc_cluster.lef)) \
	$(call handoff_run,spef_cluster,$(call handoff_cluster_spef,$(HANDOFF)/ldpc_cluster.spef)) \
	$(call handoff_run,spef_tile,$(call handoff_tile_spef,$(HANDOFF)/ldpc_tile.spef)) \
	$(foreach mode,func shift,$(call handoff_run,sdc_$(mode),$(call handoff_sdc,$(HANDOFF)/ldpc_cluster_$(mode).sdc))) \
	$(call handoff_run,gds,$(PYTHON_EXE) flow/handoff/check_gds.py $(HANDOFF)/ldpc_cluster.gds $(HANDOFF)/ldpc_tile.gds) \
	if [ -n "$$failed" ]; then echo "handoff-check: failed:$$failed"; exit 1; fi; \
	echo "handoff-check: every view read back"

# Damaged copies of the views: the abstract without out_valid's pin, the
# abstract with M4's obstruction 2 um short of the north edge, the cluster's
# SPEF without out_valid's net and the functional SDC with out_ready
# renamed. Each must fail the read-back with exactly one FAIL line, and for
# that reason.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

handoff-check-fault:
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)

	$(PYTHON_EXE) flow/handoff/damage.py lef-pin $(HANDOFF)/ldpc_cluster.lef $(HANDOFF_FAULT)/ldpc_cluster.lef out_valid
	if $(call handoff_ports,$(HANDOFF_FAULT)/ldpc_cluster.lef) > $(HANDOFF_FAULT)/lef.log 2>&1; then \
	  echo "handoff-check-fault: the read-back passed an abstract without out_valid"; exit 1; fi
	test "$$(grep -c '^FAIL  ' $(HANDOFF_FAULT)/lef.log)" = 1
	grep '^FAIL  lef pins: no pin for out_valid$$' $(HANDOFF_FAULT)/lef.log

	$(PYTHON_EXE) flow/handoff/damage.py lef-obstruction $(HANDOFF)/ldpc_cluster.lef $(HANDOFF_FAULT)/obstruction.lef M4
	if $(call handoff_ports,$(HANDOFF_FAULT)/obstruction.lef) > $(HANDOFF_FAULT)/obstruction.log 2>&1; then \
	  echo "handoff-check-fault: the read-back passed an abstract with M4 open along the north edge"; exit 1; fi
	test "$$(grep -c '^FAIL  ' $(HANDOFF_FAULT)/obstruction.log)" = 1
	grep '^FAIL  lef obstructions: not obstructed over the whole .* outline: M4$$' $(HANDOFF_FAULT)/obstruction.log

	$(PYTHON_EXE) flow/handoff/damage.py spef-net $(HANDOFF)/ldpc_cluster.spef $(HANDOFF_FAULT)/ldpc_cluster.spef out_valid
	if $(call handoff_cluster_spef,$(HANDOFF_FAULT)/ldpc_cluster.spef) > $(HANDOFF_FAULT)/spef.log 2>&1; then \
	  echo "handoff-check-fault: the read-back passed a SPEF without out_valid"; exit 1; fi
	test "$$(grep -c '^FAIL  ' $(HANDOFF_FAULT)/spef.log)" = 1
	grep '^FAIL  parasitics ldpc_cluster: 1 loaded nets without parasitics (out_valid from ' $(HANDOFF_FAULT)/spef.log

	$(PYTHON_EXE) flow/handoff/damage.py sdc-port $(HANDOFF)/ldpc_cluster_func.sdc $(HANDOFF_FAULT)/ldpc_cluster_func.sdc out_ready
	if $(call handoff_sdc,$(HANDOFF_FAULT)/ldpc_cluster_func.sdc) > $(HANDOFF_FAULT)/sdc.log 2>&1; then \
	  echo "handoff-check-fault: the read-back passed an SDC with out_ready renamed"; exit 1; fi
	test "$$(grep -c '^FAIL  ' $(HANDOFF_FAULT)/sdc.log)" = 1
	grep "^FAIL  sdc ldpc_cluster_func.sdc: objects not found: .*port 'out_ready_renamed' not found" $(HANDOFF_FAULT)/sdc.log
	@echo "handoff-check-fault: each damaged view failed the read-back for its own reason"
