# OWN CHECKS
# Each -fault target runs its check on a bad input and passes only when the
# check fails for that reason.
THREADS ?= 4
OPENROAD ?= openroad
OWN := build/checks/own
OWN_STA := sta -no_init -no_splash -exit
OWN_OPENROAD := $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# INPUTS
# The routed levels, unless make names others (the tile's ECO database, or
# the stand-ins of the placed cluster from own-placed-inputs).
OWN_TILE_DATABASE ?= build/ldpc_tile/final.odb
OWN_TILE_NETLIST ?= build/ldpc_tile/final.v
OWN_TILE_SPEF ?= build/ldpc_tile/final.spef
OWN_CLUSTER_DATABASE ?= build/ldpc_cluster/final.odb
OWN_CLUSTER_NETLIST ?= build/ldpc_cluster/final.v
OWN_CLUSTER_SPEF ?= build/ldpc_cluster/final.spef
OWN_TILE_VIEWS ?= build/ldpc_tile/views
OWN_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
OWN_CONSTRAINTS := constraints/ldpc_cluster.sdc constraints/ldpc_tile.sdc
# The peak workload's simulation of the final netlist. OWN_ACTIVITY=standin
# takes OpenSTA's propagated default instead, for development only.
OWN_ACTIVITY ?= $(firstword $(wildcard $(OWN)/gls/activity/workload.saif $(OWN)/gls/activity/workload.vcd) \
  $(OWN)/gls/activity/workload.saif)
OWN_ACTIVITY_SCOPE ?= ldpc_cluster_tb/dut
OWN_IR_SCALE := 1.25

.PHONY: own-checks own-flat-timing own-skew own-slvt own-layout own-ir own-placed-inputs \
  own-checks-fault own-flat-timing-fault own-flat-references-fault own-skew-fault own-slvt-fault own-layout-fault own-ir-fault

# Every check runs, whatever the others give, and the target fails if any did.
# Flat timing and skew share one make run, so that the sessions run once.
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
own-checks:
	@failed=""; \
	$(OWN_MAKE) -k own-flat-timing own-skew || failed="$$failed own-flat-timing/own-skew"; \
	for check in own-slvt own-layout own-ir; do \
	  $(OWN_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

own-checks-fault: own-flat-timing-fault own-skew-fault own-slvt-fault own-layout-fault own-ir-fault

# PLACED STAND-INS
# The netlist of the placed cluster and parasitics estimated from placement.
# OWN_PLACED_TREE_BUILT=1 takes a database with its clock tree (5_cts.odb).
OWN_PLACED_DATABASE ?= build/ldpc_cluster/4_place.odb
OWN_PLACED_OUT ?= $(OWN)/placed
OWN_PLACED_TREE_BUILT ?= 0
own-placed-inputs:
	mkdir -p $(OWN_PLACED_OUT)
	PLACED_DATABASE=$(OWN_PLACED_DATABASE) PLACED_OUT=$(OWN_PLACED_OUT) PLACED_TREE_BUILT=$(OWN_PLACED_TREE_BUILT) \
	  $(OWN_OPENROAD) -log $(OWN_PLACED_OUT)/placed_inputs.log scripts/placed_inputs.tcl

# FLAT TIMING
# One sta session for each mode and corner, on both netlists, with the tile's
# SPEF under each copy. A session writes its timing report and the clock
# arrivals that the skew check reads.
# The tiles named in the argument are left without parasitics.
own_tile_spefs = $(foreach tile,$(OWN_TILES),$(if $(filter $(tile),$(1)),,$(tile) $(OWN_TILE_SPEF)))

# Before it, a session with the tiles as their timing views names the
# registers that the port budgets count from (scripts/reference_pins.tcl);
# the flat session reads the constraints with those registers.
define own_flat_session
	mkdir -p $(1)
	rm -f $(1)/timing.txt $(1)/arrivals.txt $(1)/status $(1)/references.txt
	REFERENCE_CORNER=$(2) SIGNOFF_MODE=$(3) REFERENCE_NETLIST=$(OWN_CLUSTER_NETLIST) REFERENCE_SPEF=$(OWN_CLUSTER_SPEF) \
	  REFERENCE_TILE_LIB=$(OWN_TILE_VIEWS)/ldpc_tile_$(2).lib REFERENCE_OUT=$(1)/references.txt \
	  $(OWN_STA) scripts/reference_pins.tcl > $(1)/references.log 2>&1 || { cat $(1)/references.log; false; }
	grep '^reference ' $(1)/references.log
	FLAT_CORNER=$(2) SIGNOFF_MODE=$(3) FLAT_TOP_NETLIST=$(OWN_CLUSTER_NETLIST) FLAT_TOP_SPEF=$(OWN_CLUSTER_SPEF) \
	  FLAT_TILE_NETLIST=$(4) FLAT_TILE_SPEFS="$(5)" FLAT_REFERENCES=$(1)/references.txt FLAT_OUT=$(1) \
	  $(OWN_STA) scripts/flat_timing.tcl > $(1)/session.log 2>&1; echo $$? > $(1)/status
	grep -E '^(PASS|FAIL)  ' $(1)/session.log
	test -s $(1)/arrivals.txt
endef

OWN_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,own-flat-session-$(mode)-$(corner)))
# Pattern rules do not apply to phony targets, so these are kept apart.
own-flat-session-%: own-force
	$(call own_flat_session,$(OWN)/flat_timing/$(subst -,_,$*),$(lastword $(subst -, ,$*)),$(firstword $(subst -, ,$*)),$(OWN_TILE_NETLIST),$(call own_tile_spefs))

own-force:

# Each session must give its six items (parasitics, edges, clocks, endpoints,
# setup, hold) and pass them.
own-flat-timing: $(OWN_SESSIONS)
	@for session in func_slow func_fast shift_slow shift_fast; do \
	  dir=$(OWN)/flat_timing/$$session; \
	  test "$$(grep -cE '^(PASS|FAIL)  (parasitics|edges|clocks|endpoints|setup|hold) ' $$dir/session.log)" = 6 || { echo "FAIL  $$session: items missing"; exit 1; }; \
	done
	@! grep -h '^FAIL' $(foreach session,func_slow func_fast shift_slow shift_fast,$(OWN)/flat_timing/$(session)/session.log)
	@echo "own-flat-timing: setup and hold met in both modes at both corners"

# A copy of the cluster whose tile u_tile3 has no parasitics must fail on them,
# and on the loads inside u_tile3 that the top's nets then reach no further
# than its pins, and on no other tile.
own-flat-timing-fault:
	$(call own_flat_session,$(OWN)/flat_timing_fault,slow,func,$(OWN_TILE_NETLIST),$(call own_tile_spefs,u_tile3))
	test "$$(cat $(OWN)/flat_timing_fault/status)" = 1
	grep -E '^FAIL  parasitics func slow: [0-9]+ drivers with loads and no parasitics \((.*, )?u_tile3 [1-9][0-9]*[,)]' \
	  $(OWN)/flat_timing_fault/session.log
	! grep -E '^FAIL  parasitics .*u_tile[0-24-7] ' $(OWN)/flat_timing_fault/session.log
	grep -E '^FAIL  edges func slow: [1-9][0-9]* loads .*[( ]u_tile3 [1-9][0-9]*[,)]' $(OWN)/flat_timing_fault/session.log
	! grep -E '^FAIL  edges .*u_tile[0-24-7] ' $(OWN)/flat_timing_fault/session.log
	$(OWN_MAKE) own-flat-references-fault
	$(OWN_MAKE) own-flat-icg-fault

# The cluster read with the kit's SEQ views as shipped, whose clock gates pass
# no rising edge with scan_en held at 1: the shift session at FF must fail on
# registers without a timed data pin in every tile and at the top.
.PHONY: own-flat-icg-fault
own-flat-icg-fault: export KIT_ICG_CONDITION := kept
own-flat-icg-fault:
	$(call own_flat_session,$(OWN)/flat_icg_fault,fast,shift,$(OWN_TILE_NETLIST),$(call own_tile_spefs))
	test "$$(cat $(OWN)/flat_icg_fault/status)" = 1
	grep -E '^FAIL  clocks shift fast: [1-9][0-9]* of [0-9]+ registers with no timed data pin \(.*top [1-9]' \
	  $(OWN)/flat_icg_fault/session.log
	for tile in $(OWN_TILES); do \
	  grep -qE "^FAIL  clocks shift fast: .*[(, ]$$tile [1-9][0-9]*[,;]" $(OWN)/flat_icg_fault/session.log \
	    || { echo "own-flat-icg-fault: no untimed register in $$tile"; exit 1; }; \
	done
	grep -E '^note: .*SEQ.* read as shipped' $(OWN)/flat_icg_fault/session.log

# The register picks: a session without the tile's view must fail, and a flat
# session given a register that the netlist does not hold must stop before
# timing anything.
own-flat-references-fault:
	rm -rf $(OWN)/references_fault
	mkdir -p $(OWN)/references_fault
	if REFERENCE_CORNER=slow SIGNOFF_MODE=func REFERENCE_NETLIST=$(OWN_CLUSTER_NETLIST) REFERENCE_SPEF=$(OWN_CLUSTER_SPEF) \
	  REFERENCE_TILE_LIB=$(OWN)/references_fault/missing.lib REFERENCE_OUT=$(OWN)/references_fault/references.txt \
	  $(OWN_STA) scripts/reference_pins.tcl > $(OWN)/references_fault/references.log 2>&1; then \
	  echo "own-flat-references-fault: the register pick passed without the tile's view"; exit 1; fi
	grep '^FAIL  references: missing .*missing.lib' $(OWN)/references_fault/references.log
	test ! -e $(OWN)/references_fault/references.txt
	printf 'dec_clk u_input_stage/no_such_register/CLK\nfab_clk u_input_stage/no_such_register/CLK\n' > $(OWN)/references_fault/references.txt
	if FLAT_CORNER=slow SIGNOFF_MODE=func FLAT_TOP_NETLIST=$(OWN_CLUSTER_NETLIST) FLAT_TOP_SPEF=$(OWN_CLUSTER_SPEF) \
	  FLAT_TILE_NETLIST=$(OWN_TILE_NETLIST) FLAT_TILE_SPEFS="$(call own_tile_spefs)" \
	  FLAT_REFERENCES=$(OWN)/references_fault/references.txt FLAT_OUT=$(OWN)/references_fault \
	  $(OWN_STA) scripts/flat_timing.tcl > $(OWN)/references_fault/session.log 2>&1; then \
	  echo "own-flat-references-fault: the flat session passed with a register that does not exist"; exit 1; fi
	grep "^FAIL  references: dec_clk's register pin u_input_stage/no_such_register/CLK is not in the flat netlist" \
	  $(OWN)/references_fault/session.log
	! grep -E '^(PASS|FAIL)  (setup|hold) ' $(OWN)/references_fault/session.log

# SKEW
# From the clock arrivals of the functional sessions at the three corners of
# the sign-off. The typical session is read for its arrivals only.
own-skew: own-flat-session-func-slow own-flat-session-func-typical own-flat-session-func-fast
	mkdir -p $(OWN)/skew
	tclsh scripts/check_skew.tcl "$(OWN_CONSTRAINTS)" $(OWN)/flat_timing/func_slow/arrivals.txt \
	  $(OWN)/flat_timing/func_typical/arrivals.txt $(OWN)/flat_timing/func_fast/arrivals.txt \
	  2>&1 | tee $(OWN)/skew/check.log; exit $${PIPESTATUS[0]}

# A tile netlist whose first leaf clock buffer is a delay cell must fail the
# tile skew of every copy; the same arrivals, with two corners missing, must
# fail on its inputs.
own-skew-fault:
	mkdir -p $(OWN)/skew_fault
	sed -E '0,/BUFx12_ASAP7_75t_L clkbuf_leaf_/s//HB4xp67_ASAP7_75t_R clkbuf_leaf_/' $(OWN_TILE_NETLIST) > $(OWN)/skew_fault/ldpc_tile.v
	! cmp -s $(OWN_TILE_NETLIST) $(OWN)/skew_fault/ldpc_tile.v
	$(call own_flat_session,$(OWN)/skew_fault,slow,func,$(OWN)/skew_fault/ldpc_tile.v,$(call own_tile_spefs))
	if SKEW_CORNERS=slow tclsh scripts/check_skew.tcl "$(OWN_CONSTRAINTS)" $(OWN)/skew_fault/arrivals.txt > $(OWN)/skew_fault/check.log; then \
	  echo "own-skew-fault: the check passed a tile with a delay cell in its clock tree"; exit 1; fi
	cat $(OWN)/skew_fault/check.log
	test "$$(grep -c '^FAIL  tile skew u_tile[0-7] slow' $(OWN)/skew_fault/check.log)" = 8
	! grep -q '^FAIL  \(inputs\|clock\)' $(OWN)/skew_fault/check.log
	if tclsh scripts/check_skew.tcl "$(OWN_CONSTRAINTS)" $(OWN)/skew_fault/arrivals.txt > $(OWN)/skew_fault/corners.log; then \
	  echo "own-skew-fault: the check passed with the typical and fast corners missing"; exit 1; fi
	grep '^FAIL  inputs: no arrivals for the corner(s) typical, fast; read: slow$$' $(OWN)/skew_fault/corners.log

# SLVT SHARE
own-slvt:
	mkdir -p $(OWN)/slvt
	SLVT_TOP_NETLIST=$(OWN_CLUSTER_NETLIST) SLVT_TILE_NETLIST=$(OWN_TILE_NETLIST) \
	  $(OWN_STA) scripts/check_slvt.tcl > $(OWN)/slvt/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|excluded)' $(OWN)/slvt/check.log; exit $$status

# A tile netlist with every cell swapped for its SLVT twin must fail the tile
# and the cluster share, and nothing else.
own-slvt-fault:
	mkdir -p $(OWN)/slvt_fault
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(OWN_TILE_NETLIST) > $(OWN)/slvt_fault/ldpc_tile.v
	if SLVT_TOP_NETLIST=$(OWN_CLUSTER_NETLIST) SLVT_TILE_NETLIST=$(OWN)/slvt_fault/ldpc_tile.v \
	    $(OWN_STA) scripts/check_slvt.tcl > $(OWN)/slvt_fault/check.log 2>&1; then \
	  echo "own-slvt-fault: the check passed an all-SLVT tile"; exit 1; fi
	grep -E '^(PASS|FAIL)' $(OWN)/slvt_fault/check.log
	test "$$(grep -c '^FAIL  SLVT share u_tile[0-7]: ' $(OWN)/slvt_fault/check.log)" = 8
	grep -q '^FAIL  SLVT share cluster: ' $(OWN)/slvt_fault/check.log
	grep -q '^PASS  SLVT share top: ' $(OWN)/slvt_fault/check.log
	test "$$(grep -c '^FAIL' $(OWN)/slvt_fault/check.log)" = 9

# LAYOUT TARGETS
# The floorplan check on each routed level, which must have routed wires.
own-layout:
	mkdir -p $(OWN)/layout
	@status=0; \
	for level in tile cluster; do \
	  case $$level in tile) database=$(OWN_TILE_DATABASE);; cluster) database=$(OWN_CLUSTER_DATABASE);; esac; \
	  CHECK_ROUTED=1 CHECK_DATABASE=$$database CHECK_SETTINGS=flow/ldpc_$$level/settings.tcl \
	    $(OWN_OPENROAD) scripts/check_floorplan.tcl > $(OWN)/layout/$$level.log 2>&1 || status=1; \
	  echo "$$level ($$database)"; grep -E '^(PASS|FAIL|info)|Error' $(OWN)/layout/$$level.log; \
	done; exit $$status

# A cluster with tile u_tile2 moved 20 um east must fail on the channel
# between tiles, and a tile with a signal wire on M7 on its routed layers.
own-layout-fault:
	mkdir -p $(OWN)/layout_fault
	SOURCE_DATABASE=$(OWN_CLUSTER_DATABASE) CASE_DATABASE=$(OWN)/layout_fault/tile_moved.odb \
	  $(OWN_OPENROAD) tests/cases/layout_tile_moved.tcl > $(OWN)/layout_fault/tile_moved_case.log 2>&1
	if CHECK_DATABASE=$(OWN)/layout_fault/tile_moved.odb CHECK_SETTINGS=flow/ldpc_cluster/settings.tcl \
	    $(OWN_OPENROAD) scripts/check_floorplan.tcl > $(OWN)/layout_fault/tile_moved.log 2>&1; then \
	  echo "own-layout-fault: the check passed a cluster with a tile moved 20 um"; exit 1; fi
	grep '^FAIL' $(OWN)/layout_fault/tile_moved.log
	grep -q '^FAIL  tile channels: ' $(OWN)/layout_fault/tile_moved.log
	SOURCE_DATABASE=$(OWN_TILE_DATABASE) CASE_DATABASE=$(OWN)/layout_fault/wire_m7.odb \
	  $(OWN_OPENROAD) tests/cases/layout_wire_m7.tcl > $(OWN)/layout_fault/wire_m7_case.log 2>&1
	if CHECK_ROUTED=1 CHECK_DATABASE=$(OWN)/layout_fault/wire_m7.odb CHECK_SETTINGS=flow/ldpc_tile/settings.tcl \
	    $(OWN_OPENROAD) scripts/check_floorplan.tcl > $(OWN)/layout_fault/wire_m7.log 2>&1; then \
	  echo "own-layout-fault: the check passed a tile with a wire on M7"; exit 1; fi
	grep '^FAIL' $(OWN)/layout_fault/wire_m7.log
	test "$$(grep -c '^FAIL' $(OWN)/layout_fault/wire_m7.log)" = 1
	grep -q '^FAIL  routed layers: .* above it on M7' $(OWN)/layout_fault/wire_m7.log

# STATIC IR DROP
# Power by instance from the flat netlist, then the drop of the cluster (tiles
# and SRAMs as blocks) and of its hungriest tile, each at 1.25 times that
# power, added for each rail.
define own_ir_levels
	IR_LEVEL=cluster IR_DATABASE=$(OWN_CLUSTER_DATABASE) IR_POWER=$(2) IR_SCALE=$(OWN_IR_SCALE) IR_OUT=$(1) \
	  IR_BUMPS=signoff/ldpc_cluster.toml $(OWN_OPENROAD) -log $(1)/cluster.log scripts/ir_drop.tcl > /dev/null
	IR_LEVEL=tile IR_DATABASE=$(OWN_TILE_DATABASE) IR_POWER=$(2) IR_SCALE=$(OWN_IR_SCALE) IR_OUT=$(1) \
	  $(OWN_OPENROAD) -log $(1)/tile.log scripts/ir_drop.tcl > /dev/null
endef

own-ir:
	mkdir -p $(OWN)/ir
	rm -f $(OWN)/ir/power.txt $(OWN)/ir/*_drop.txt
	IR_TOP_NETLIST=$(OWN_CLUSTER_NETLIST) IR_TOP_SPEF=$(OWN_CLUSTER_SPEF) IR_TILE_NETLIST=$(OWN_TILE_NETLIST) \
	  IR_TILE_SPEF=$(OWN_TILE_SPEF) IR_ACTIVITY=$(OWN_ACTIVITY) IR_ACTIVITY_SCOPE=$(OWN_ACTIVITY_SCOPE) IR_OUT=$(OWN)/ir \
	  $(OWN_STA) scripts/ir_power.tcl > $(OWN)/ir/power.log 2>&1 || { grep -E '^FAIL|Error' $(OWN)/ir/power.log; exit 1; }
	cat $(OWN)/ir/power_summary.txt
	$(call own_ir_levels,$(OWN)/ir,$(OWN)/ir/power.txt)
	tclsh scripts/check_ir.tcl $(OWN)/ir

# The same power scaled by ten must fail on both rails.
own-ir-fault:
	@test -s $(OWN)/ir/power.txt || { echo "FAIL  own-ir-fault: no power from own-ir to scale"; exit 1; }
	mkdir -p $(OWN)/ir_fault
	rm -f $(OWN)/ir_fault/*_drop.txt
	awk '/^#/ {print; next} {$$2 = $$2 * 10; print}' $(OWN)/ir/power.txt > $(OWN)/ir_fault/power.txt
	$(call own_ir_levels,$(OWN)/ir_fault,$(OWN)/ir_fault/power.txt)
	if tclsh scripts/check_ir.tcl $(OWN)/ir_fault > $(OWN)/ir_fault/check.log; then \
	  echo "own-ir-fault: the check passed ten times the power"; exit 1; fi
	cat $(OWN)/ir_fault/check.log
	test "$$(grep -c '^FAIL  static drop V[DS][DS]: ' $(OWN)/ir_fault/check.log)" = 2
