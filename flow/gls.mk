# TOOLS
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
# The stage scripts read the kit through the environment.
export FLOW_HOME
OPENROAD ?= openroad
PYTHON_EXE ?= python3

.DELETE_ON_ERROR:

# INPUTS
# The netlists and parasitics of the last build of each level. The cluster's
# netlist is written from its routed database once that exists, else from the
# placed one.
GLS_BUILD := build/checks/own/gls
GLS_TILE_DIR ?= build/ldpc_tile
GLS_CLUSTER_DIR ?= build/ldpc_cluster
GLS_TILE_NETLIST ?= $(GLS_TILE_DIR)/final.v
GLS_TILE_SPEF ?= $(GLS_TILE_DIR)/final.spef
GLS_CLUSTER_DATABASE ?= $(firstword $(wildcard $(GLS_CLUSTER_DIR)/final.odb) $(GLS_CLUSTER_DIR)/4_place.odb)
GLS_CLUSTER_SPEF ?= $(GLS_CLUSTER_DIR)/final.spef
GLS_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: own-sims gls-scan-tile gls-scan-cluster gls-scan-fault gls-sram gls-sram-fault gls-activity gls-power \
  gls-power-fault gls-replay-fault gls-clocks gls-clocks-fault gls-handshake gls-handshake-fault gls-models gls-models-fault gls-force

own-sims: gls-models gls-models-fault gls-scan-tile gls-scan-cluster gls-scan-fault gls-sram gls-sram-fault \
  gls-clocks gls-clocks-fault gls-handshake gls-handshake-fault gls-power gls-power-fault gls-replay-fault

# A netlist is taken by the hash of its contents, kept in a stamp of this
# folder, so that nothing here asks make to rebuild a flow stage.
gls_stamp = $(GLS_BUILD)/stamps/$(1).sha256

$(GLS_BUILD)/stamps/%.sha256: gls-force
	@mkdir -p $(dir $@)
	@test -f "$(GLS_$(*)_FILE)" || { echo "FAIL  gls: input $(GLS_$(*)_FILE) is missing"; exit 1; }
	@sha256sum $(GLS_$(*)_FILE) | cmp -s - $@ || sha256sum $(GLS_$(*)_FILE) > $@

gls-force:

GLS_tile_FILE = $(GLS_TILE_NETLIST)
GLS_cluster_FILE = $(GLS_CLUSTER_DATABASE)

# CELL MODELS
# Combinational cells from the kit's Verilog. Its flops and clock gates are
# sequential UDPs, which Verilator evaluates as blocking, so those come from
# the project's own models. The kit covers only RVT names. The other
# flavours have the same functions, so they are copies with the suffix
# renamed.
GLS_CELLS := $(foreach flavour,R L SL,$(GLS_BUILD)/cells/asap7_$(flavour).v)
GLS_KIT_COMBINATIONAL := $(foreach group,AO OA SIMPLE INVBUF,$(wildcard $(GLS_KIT_VERILOG)/asap7sc7p5t_$(group)_RVT_*.v))

$(GLS_BUILD)/cells/asap7_%.v: tests/gls/asap7_sequential.v
	@mkdir -p $(dir $@)
	test "$(words $(GLS_KIT_COMBINATIONAL))" = 4
	for model in $(GLS_KIT_COMBINATIONAL) tests/gls/asap7_sequential.v; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$model || exit 1; \
	done > $@

# CLUSTER NETLIST
GLS_CLUSTER_NETLIST := $(GLS_BUILD)/cluster/ldpc_cluster.v

$(GLS_CLUSTER_NETLIST): $(call gls_stamp,cluster) tests/gls/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DATABASE=$(GLS_CLUSTER_DATABASE) NETLIST_OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(GLS_BUILD)/cluster/write_netlist.log \
	  tests/gls/write_netlist.tcl
	@echo "gls: cluster netlist from $(GLS_CLUSTER_DATABASE)" | tee $(GLS_BUILD)/cluster/source.txt

# VERILATOR
# Zero-delay simulation with the kit's models. Flops start from random values
# (+verilator+rand+reset+2), so that a result that hangs on power-up state
# differs between seeds.
GLS_VERILATOR := verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-MULTITOP --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# SCAN SHIFT: TILE
# The chain table comes from a trace of the netlist, so lengths and
# inversions are the netlist's own.
GLS_SCAN_SEEDS := 1 2
GLS_TILE_SCAN := $(GLS_BUILD)/scan_tile

$(GLS_TILE_SCAN)/chains.hex: $(call gls_stamp,tile) tests/gls/scan_chains.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) tests/gls/scan_chains.py --top ldpc_tile --chains 2 --table $@ --order $(GLS_TILE_SCAN)/order.txt \
	  $(GLS_TILE_NETLIST) > $(GLS_TILE_SCAN)/trace.log || { cat $(GLS_TILE_SCAN)/trace.log; exit 1; }
	cat $(GLS_TILE_SCAN)/trace.log

$(GLS_TILE_SCAN)/obj/scan: $(call gls_stamp,tile) tests/gls/ldpc_scan_tb.sv $(GLS_CELLS)
	rm -rf $(GLS_TILE_SCAN)/obj
	$(GLS_VERILATOR) --top-module ldpc_scan_tb -Mdir $(GLS_TILE_SCAN)/obj -o scan \
	  tests/gls/ldpc_scan_tb.sv $(GLS_TILE_NETLIST) $(GLS_CELLS) > $(GLS_TILE_SCAN)/compile.log 2>&1

gls-scan-tile: $(GLS_TILE_SCAN)/chains.hex $(GLS_TILE_SCAN)/obj/scan
	cd $(GLS_TILE_SCAN) && for seed in $(GLS_SCAN_SEEDS); do \
	  /usr/bin/time -f "scan tile seed $$seed: %e s" ./obj/scan +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > seed$$seed.log 2>&1; \
	  grep -E "^(PASS|FAIL)|^scan:|s$$" seed$$seed.log; \
	  grep -q "^SCAN PASS" seed$$seed.log || exit 1; \
	done

# SCAN SHIFT: CLUSTER
GLS_CLUSTER_SCAN := $(GLS_BUILD)/scan_cluster

$(GLS_CLUSTER_SCAN)/chains.hex: $(GLS_CLUSTER_NETLIST) $(call gls_stamp,tile) tests/gls/scan_chains.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) tests/gls/scan_chains.py --top ldpc_cluster --chains 19 --block ldpc_tile:2 --table $@ \
	  --order $(GLS_CLUSTER_SCAN)/order.txt $(GLS_CLUSTER_NETLIST) $(GLS_TILE_NETLIST) > $(GLS_CLUSTER_SCAN)/trace.log \
	  || { cat $(GLS_CLUSTER_SCAN)/trace.log; exit 1; }
	cat $(GLS_CLUSTER_SCAN)/trace.log

# The SRAMs take the bench's model. They hold no scan flop.
GLS_SRAM_MODEL := tb/ldpc_tb_pkg.sv tb/fakeram7_64x256.sv

$(GLS_CLUSTER_SCAN)/obj/scan: $(GLS_CLUSTER_NETLIST) $(call gls_stamp,tile) tests/gls/ldpc_scan_tb.sv tests/gls/tile.vlt \
    $(GLS_SRAM_MODEL) $(GLS_CELLS)
	rm -rf $(GLS_CLUSTER_SCAN)/obj
	$(GLS_VERILATOR) -DSCAN_CLUSTER --top-module ldpc_scan_tb -Mdir $(GLS_CLUSTER_SCAN)/obj -o scan tests/gls/tile.vlt \
	  $(GLS_SRAM_MODEL) tests/gls/ldpc_scan_tb.sv $(GLS_CLUSTER_NETLIST) $(GLS_TILE_NETLIST) $(GLS_CELLS) \
	  > $(GLS_CLUSTER_SCAN)/compile.log 2>&1

gls-scan-cluster: $(GLS_CLUSTER_SCAN)/chains.hex $(GLS_CLUSTER_SCAN)/obj/scan
	cd $(GLS_CLUSTER_SCAN) && for seed in $(GLS_SCAN_SEEDS); do \
	  /usr/bin/time -f "scan cluster seed $$seed: %e s" ./obj/scan +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > seed$$seed.log 2>&1; \
	  grep -E "^(PASS|FAIL)|^scan:|s$$" seed$$seed.log; \
	  grep -q "^SCAN PASS" seed$$seed.log || exit 1; \
	done

# SCAN SHIFT: FAULT CASES
# A copy of the tile with the middle flop of chain 0 cut from scan_en must
# fail the simulation on chain 0 alone, while its trace still passes. A copy
# with that flop's scan input tied low must fail the trace on chain 0.
GLS_SCAN_FAULT := $(GLS_BUILD)/scan_fault

gls-scan-fault: $(GLS_TILE_SCAN)/chains.hex $(GLS_CELLS)
	rm -rf $(GLS_SCAN_FAULT)
	mkdir -p $(GLS_SCAN_FAULT)
	flop=$$(awk '$$1 == 0 { count++ } END { print int(count / 2) }' $(GLS_TILE_SCAN)/order.txt); \
	name=$$(awk -v position=$$flop '$$1 == 0 && $$2 == position { print $$3 }' $(GLS_TILE_SCAN)/order.txt); \
	$(PYTHON_EXE) tests/gls/tie_pin.py $(GLS_TILE_NETLIST) $(GLS_SCAN_FAULT)/enable_cut.v "$$name" SE 0 && \
	$(PYTHON_EXE) tests/gls/tie_pin.py $(GLS_TILE_NETLIST) $(GLS_SCAN_FAULT)/input_tied.v "$$name" SI 0
	if $(PYTHON_EXE) tests/gls/scan_chains.py --top ldpc_tile --chains 2 --table $(GLS_SCAN_FAULT)/input_tied.hex \
	    $(GLS_SCAN_FAULT)/input_tied.v > $(GLS_SCAN_FAULT)/input_tied.log; then \
	  echo "FAIL  gls-scan-fault: the trace passed a chain with a tied scan input"; exit 1; \
	fi
	grep "^FAIL  scan chains: chain 0 broken: .* scan input tied to 1'b0" $(GLS_SCAN_FAULT)/input_tied.log
	$(PYTHON_EXE) tests/gls/scan_chains.py --top ldpc_tile --chains 2 --table $(GLS_SCAN_FAULT)/chains.hex \
	  $(GLS_SCAN_FAULT)/enable_cut.v > $(GLS_SCAN_FAULT)/enable_cut_trace.log
	$(GLS_VERILATOR) --top-module ldpc_scan_tb -Mdir $(GLS_SCAN_FAULT)/obj -o scan \
	  tests/gls/ldpc_scan_tb.sv $(GLS_SCAN_FAULT)/enable_cut.v $(GLS_CELLS) > $(GLS_SCAN_FAULT)/compile.log 2>&1
	cd $(GLS_SCAN_FAULT) && ./obj/scan +verilator+rand+reset+2 +verilator+seed+1 > enable_cut.log 2>&1; \
	grep -E "^(PASS|FAIL)" enable_cut.log
	grep -q "^SCAN FAIL" $(GLS_SCAN_FAULT)/enable_cut.log
	grep -q "^FAIL  scan chain 0: .* mismatches" $(GLS_SCAN_FAULT)/enable_cut.log
	grep -q "^PASS  scan chain 1:" $(GLS_SCAN_FAULT)/enable_cut.log
	@echo "PASS  gls-scan-fault: both broken copies fail on chain 0"

# BENCH RUNS ON THE CLUSTER NETLIST
# The project's bench with the tile's netlist in place of its abstract and an
# enable log bound into each SRAM model.
GLS_BENCH := $(GLS_BUILD)/bench
GLS_BENCH_FILES := tb/ldpc_tb_pkg.sv tb/fakeram7_64x256.sv tb/ldpc_cluster_tb.sv tests/gls/sram_enable_monitor.sv \
  tests/gls/tile_clock_monitor.sv
GLS_BENCH_RUNS := bist idle quarter workload

# The recorder (tests/gls/stimulus_record.sv) is idle unless a plusarg asks
# for it, in the replays below.
$(GLS_BENCH)/obj/bench: $(GLS_CLUSTER_NETLIST) $(call gls_stamp,tile) $(GLS_BENCH_FILES) tests/gls/stimulus_record.sv \
    tests/gls/tile.vlt $(GLS_CELLS)
	rm -rf $(GLS_BENCH)/obj
	mkdir -p $(GLS_BENCH)
	$(GLS_VERILATOR) --top-module ldpc_cluster_tb -Mdir $(GLS_BENCH)/obj -o bench tests/gls/tile.vlt \
	  $(GLS_BENCH_FILES) tests/gls/stimulus_record.sv $(GLS_CLUSTER_NETLIST) $(GLS_TILE_NETLIST) $(GLS_CELLS) \
	  > $(GLS_BENCH)/compile.log 2>&1

$(GLS_BENCH)/%.log: $(GLS_BENCH)/obj/bench
	/usr/bin/time -f "bench $*: %e s" -o $(GLS_BENCH)/$*.time $(GLS_BENCH)/obj/bench +test=$* +verilator+rand+reset+2 \
	  +verilator+seed+1 > $@.part 2>&1 || true
	mv $@.part $@

gls-sram: $(foreach run,$(GLS_BENCH_RUNS),$(GLS_BENCH)/$(run).log)
	status=0; for run in $(GLS_BENCH_RUNS); do \
	  cat $(GLS_BENCH)/$$run.time; \
	  $(PYTHON_EXE) tests/gls/sram_enables.py $$run $(GLS_BENCH)/$$run.log || status=1; \
	done; exit $$status

# SRAM ENABLE: FAULT CASE
# A copy of the cluster with bank 0's enable tied high must fail the idle run
# on bank 0.
GLS_SRAM_FAULT := $(GLS_BUILD)/sram_fault

gls-sram-fault: $(GLS_CLUSTER_NETLIST) $(GLS_BENCH_FILES) $(GLS_CELLS)
	rm -rf $(GLS_SRAM_FAULT)
	mkdir -p $(GLS_SRAM_FAULT)
	$(PYTHON_EXE) tests/gls/tie_pin.py $(GLS_CLUSTER_NETLIST) $(GLS_SRAM_FAULT)/ldpc_cluster.v \
	  '\g_bank[0].u_reorder.u_ram.u_ram' ce_in 1
	$(GLS_VERILATOR) --top-module ldpc_cluster_tb -Mdir $(GLS_SRAM_FAULT)/obj -o bench tests/gls/tile.vlt \
	  $(GLS_BENCH_FILES) $(GLS_SRAM_FAULT)/ldpc_cluster.v $(GLS_TILE_NETLIST) $(GLS_CELLS) \
	  > $(GLS_SRAM_FAULT)/compile.log 2>&1
	$(GLS_SRAM_FAULT)/obj/bench +test=idle +verilator+rand+reset+2 +verilator+seed+1 > $(GLS_SRAM_FAULT)/idle.log 2>&1 || true
	if $(PYTHON_EXE) tests/gls/sram_enables.py idle $(GLS_SRAM_FAULT)/idle.log > $(GLS_SRAM_FAULT)/check.log; then \
	  cat $(GLS_SRAM_FAULT)/check.log; echo "FAIL  gls-sram-fault: the check passed a bank enable tied high"; exit 1; \
	fi
	cat $(GLS_SRAM_FAULT)/check.log
	grep -q "^FAIL  sram idle bank 0: [1-9]" $(GLS_SRAM_FAULT)/check.log
	grep -q "^PASS  sram idle bank 1: 0 " $(GLS_SRAM_FAULT)/check.log
	@echo "PASS  gls-sram-fault: the idle run fails on bank 0"

# CELL MODELS AGAINST THE KIT
# Icarus runs both the kit's models and ours, renamed, side by side under
# random inputs and compares every output between events.
GLS_MODELS := $(GLS_BUILD)/models
GLS_KIT_SEQUENTIAL := $(GLS_KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v

define gls_models_run
	iverilog -g2012 -o $(1)/check.vvp -s model_check_tb tests/gls/model_check_tb.v $(1)/own.v $(GLS_KIT_SEQUENTIAL) \
	  > $(1)/compile.log 2>&1
	vvp -n $(1)/check.vvp > $(1)/check.log
	grep -E '^(PASS|FAIL|MODELS)' $(1)/check.log
endef

gls-models: tests/gls/model_check_tb.v tests/gls/asap7_sequential.v
	rm -rf $(GLS_MODELS)
	mkdir -p $(GLS_MODELS)
	sed 's/^module \([A-Za-z0-9_]*\)_ASAP7_75t_R/module own_\1_ASAP7_75t_R/' tests/gls/asap7_sequential.v > $(GLS_MODELS)/own.v
	$(call gls_models_run,$(GLS_MODELS))
	grep -q '^MODELS PASS: 13 cells$$' $(GLS_MODELS)/check.log
	! grep -q '^FAIL' $(GLS_MODELS)/check.log

# Our SDFHx2 without its scan mux and our ICGx3 with its latch always open
# must fail, and no other cell.
GLS_MODELS_FAULT := $(GLS_BUILD)/models_fault

gls-models-fault: tests/gls/model_check_tb.v tests/gls/asap7_sequential.v
	rm -rf $(GLS_MODELS_FAULT)
	mkdir -p $(GLS_MODELS_FAULT)
	sed -e 's/^module \([A-Za-z0-9_]*\)_ASAP7_75t_R/module own_\1_ASAP7_75t_R/' \
	  -e '/^module own_SDFHx2_/,/^endmodule/s/QN <= SE ? ~SI : ~D;/QN <= ~D;/' \
	  -e '/^module own_ICGx3_/,/^endmodule/s/always_latch if (!CLK) open = ENA | SE;/always @* open = ENA | SE;/' \
	  tests/gls/asap7_sequential.v > $(GLS_MODELS_FAULT)/own.v
	test "$$(diff tests/gls/asap7_sequential.v $(GLS_MODELS_FAULT)/own.v | grep -c '^> .*\(<= ~D;\|always @\*\)')" = 2
	$(call gls_models_run,$(GLS_MODELS_FAULT))
	test "$$(grep -c '^FAIL' $(GLS_MODELS_FAULT)/check.log)" = 2
	grep -q '^FAIL  model SDFHx2: ' $(GLS_MODELS_FAULT)/check.log
	grep -q '^FAIL  model ICGx3: ' $(GLS_MODELS_FAULT)/check.log
	@echo "PASS  gls-models-fault: the two broken models fail, and no other"

# TILE CLOCKS IN IDLE
# No tile may see a clock edge in the idle run's window, since each tile's
# clock is gated at its root.
gls-clocks: $(GLS_BENCH)/idle.log
	$(PYTHON_EXE) tests/gls/tile_clocks.py $(GLS_BENCH)/idle.log

# A copy of the cluster netlist with tile 5's clock gate enable tied high
# must fail on u_tile5 alone. So must the RTL with load_hold bit 0 of tile 5
# held at 1, a mutant that the bench at the ports cannot see, while the RTL
# itself passes.
GLS_CLOCKS_FAULT := $(GLS_BUILD)/clocks_fault
GLS_RTL := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

define gls_clocks_run
	$(GLS_VERILATOR) --top-module ldpc_cluster_tb -Mdir $(GLS_CLOCKS_FAULT)/$(1)/obj -o bench tests/gls/tile.vlt \
	  $(GLS_BENCH_FILES) $(2) $(GLS_CELLS) > $(GLS_CLOCKS_FAULT)/$(1)/compile.log 2>&1
	$(GLS_CLOCKS_FAULT)/$(1)/obj/bench +test=idle +verilator+rand+reset+2 +verilator+seed+1 \
	  > $(GLS_CLOCKS_FAULT)/$(1)/idle.log 2>&1 || true
	$(PYTHON_EXE) tests/gls/tile_clocks.py $(GLS_CLOCKS_FAULT)/$(1)/idle.log > $(GLS_CLOCKS_FAULT)/$(1)/check.log; \
	  echo $$? > $(GLS_CLOCKS_FAULT)/$(1)/status
	cat $(GLS_CLOCKS_FAULT)/$(1)/check.log
endef

# The mutant halves copy the RTL that the run names (GLS_RTL: the frozen
# sources, or a patched copy of them) under the same paths, and change the
# copy of the file that they mutate.
GLS_RTL_CLUSTER = $(filter %/ldpc_cluster.sv,$(GLS_RTL))
GLS_RTL_HANDSHAKE = $(filter %/ldpc_handshake.sv,$(GLS_RTL))
define gls_copy_rtl
	test -n "$(GLS_RTL_CLUSTER)" -a -n "$(GLS_RTL_HANDSHAKE)"
	for file in $(GLS_RTL); do mkdir -p $(1)/$$(dirname $$file) && cp $$file $(1)/$$file || exit 1; done
endef

gls-clocks-fault: $(GLS_CLUSTER_NETLIST) $(GLS_BENCH_FILES) $(GLS_CELLS) $(GLS_RTL)
	rm -rf $(GLS_CLOCKS_FAULT)
	mkdir -p $(GLS_CLOCKS_FAULT)/netlist $(GLS_CLOCKS_FAULT)/rtl $(GLS_CLOCKS_FAULT)/mutant/rtl
	$(PYTHON_EXE) tests/gls/tie_pin.py $(GLS_CLUSTER_NETLIST) $(GLS_CLOCKS_FAULT)/netlist/ldpc_cluster.v \
	  '\u_tile_gate5.u_icg' ENA 1
	$(call gls_clocks_run,netlist,$(GLS_CLOCKS_FAULT)/netlist/ldpc_cluster.v $(GLS_TILE_NETLIST))
	test "$$(cat $(GLS_CLOCKS_FAULT)/netlist/status)" = 1
	test "$$(grep -c '^FAIL  ' $(GLS_CLOCKS_FAULT)/netlist/check.log)" = 1
	grep -q '^FAIL  tile clocks idle u_tile5: [1-9][0-9]* edges' $(GLS_CLOCKS_FAULT)/netlist/check.log

	$(call gls_clocks_run,rtl,$(GLS_RTL))
	test "$$(cat $(GLS_CLOCKS_FAULT)/rtl/status)" = 0

	$(call gls_copy_rtl,$(GLS_CLOCKS_FAULT)/mutant)
	sed -i -e "s/^      load_hold <= '0;/      load_hold <= 24'h008000;/" \
	  -e 's/^      load_hold <= load_hold_next;/      load_hold <= load_hold_next | 24'"'"'h008000;/' \
	  $(GLS_CLOCKS_FAULT)/mutant/$(GLS_RTL_CLUSTER)
	test "$$(diff $(GLS_RTL_CLUSTER) $(GLS_CLOCKS_FAULT)/mutant/$(GLS_RTL_CLUSTER) | grep -c '^>')" = 2
	$(call gls_clocks_run,mutant,$(addprefix $(GLS_CLOCKS_FAULT)/mutant/,$(GLS_RTL)))
	test "$$(cat $(GLS_CLOCKS_FAULT)/mutant/status)" = 1
	test "$$(grep -c '^FAIL  ' $(GLS_CLOCKS_FAULT)/mutant/check.log)" = 1
	grep -q '^FAIL  tile clocks idle u_tile5: [1-9][0-9]* edges' $(GLS_CLOCKS_FAULT)/mutant/check.log
	@echo "PASS  gls-clocks-fault: the tied gate and the mutant fail on u_tile5 alone, the RTL passes"

# HANDSHAKES ON THE RTL
# The bench on the RTL with a monitor in each ldpc_handshake: no copy of the
# hold register may come within 1 ns of a change of it. The reset runs are
# where a missed settle time shows.
GLS_HANDSHAKE := $(GLS_BUILD)/handshake
GLS_HANDSHAKE_RUNS := resets:4 resets:5 config:1
GLS_HANDSHAKE_FILES := $(GLS_BENCH_FILES) tests/crossings/handshake_monitor.sv

define gls_handshake_runs
	$(GLS_VERILATOR) --top-module ldpc_cluster_tb -Mdir $(1)/obj -o bench tests/gls/tile.vlt \
	  $(GLS_HANDSHAKE_FILES) $(2) $(GLS_CELLS) > $(1)/compile.log 2>&1
	for run in $(3); do \
	  $(1)/obj/bench +test=$${run%%:*} +seed=$${run##*:} +verilator+rand+reset+2 +verilator+seed+1 \
	    > $(1)/$${run%%:*}_$${run##*:}.log 2>&1 || true; \
	done
endef

gls-handshake: $(GLS_HANDSHAKE_FILES) $(GLS_CELLS) $(GLS_RTL)
	rm -rf $(GLS_HANDSHAKE)
	mkdir -p $(GLS_HANDSHAKE)
	$(call gls_handshake_runs,$(GLS_HANDSHAKE),$(GLS_RTL),$(GLS_HANDSHAKE_RUNS))
	$(PYTHON_EXE) tests/crossings/handshake_check.py $(foreach run,$(GLS_HANDSHAKE_RUNS),$(GLS_HANDSHAKE)/$(subst :,_,$(run)).log)

# The RTL with the status crossing's source_settled held at 1, a mutant that
# the bench at the ports cannot see, must fail on that crossing alone.
GLS_HANDSHAKE_FAULT := $(GLS_BUILD)/handshake_fault

gls-handshake-fault: $(GLS_HANDSHAKE_FILES) $(GLS_CELLS) $(GLS_RTL)
	rm -rf $(GLS_HANDSHAKE_FAULT)
	$(call gls_copy_rtl,$(GLS_HANDSHAKE_FAULT))
	sed -i 's/^    assign source_settled = (source_wait == .*;$$/    assign source_settled = 1'"'"'b1;/' \
	  $(GLS_HANDSHAKE_FAULT)/$(GLS_RTL_HANDSHAKE)
	test "$$(diff $(GLS_RTL_HANDSHAKE) $(GLS_HANDSHAKE_FAULT)/$(GLS_RTL_HANDSHAKE) | grep -c '^>')" = 1
	$(call gls_handshake_runs,$(GLS_HANDSHAKE_FAULT),$(addprefix $(GLS_HANDSHAKE_FAULT)/,$(GLS_RTL)),resets:4 resets:5)
	if $(PYTHON_EXE) tests/crossings/handshake_check.py $(GLS_HANDSHAKE_FAULT)/resets_4.log $(GLS_HANDSHAKE_FAULT)/resets_5.log \
	  > $(GLS_HANDSHAKE_FAULT)/check.log; then \
	  cat $(GLS_HANDSHAKE_FAULT)/check.log; echo "FAIL  gls-handshake-fault: the check passed the mutant"; exit 1; fi
	cat $(GLS_HANDSHAKE_FAULT)/check.log
	grep -q '^FAIL  handshake u_status_crossing ' $(GLS_HANDSHAKE_FAULT)/check.log
	! grep -q '^FAIL  handshake \(u_config_crossing \|/\|build\)' $(GLS_HANDSHAKE_FAULT)/check.log
	@echo "PASS  gls-handshake-fault: the mutant fails on the status crossing alone"

# ACTIVITY
# Each dump run repeats its bench run up to the end of the window that the
# bench printed, and is checked to print the same window. The dump counts
# from time 0, so it is then cut to the window. The dump comes from a
# second build of the bench with tracing and a dump module bound into it.
# Most cell and net names of the netlists begin with an underscore, which
# Verilator leaves out of a trace unless told otherwise.
GLS_ACTIVITY := $(GLS_BUILD)/activity
GLS_POWER_RUNS := idle quarter workload

$(GLS_ACTIVITY)/obj/bench: $(GLS_CLUSTER_NETLIST) $(call gls_stamp,tile) $(GLS_BENCH_FILES) tests/gls/activity_dump.sv \
    tests/gls/tile.vlt tests/gls/activity.vlt $(GLS_CELLS)
	rm -rf $(GLS_ACTIVITY)/obj
	mkdir -p $(GLS_ACTIVITY)
	$(GLS_VERILATOR) --trace-saif --trace-underscore --top-module ldpc_cluster_tb -Mdir $(GLS_ACTIVITY)/obj -o bench \
	  tests/gls/tile.vlt tests/gls/activity.vlt \
	  $(GLS_BENCH_FILES) tests/gls/activity_dump.sv $(GLS_CLUSTER_NETLIST) $(GLS_TILE_NETLIST) $(GLS_CELLS) \
	  > $(GLS_ACTIVITY)/compile.log 2>&1

$(GLS_ACTIVITY)/%.tiles.saif: $(GLS_BENCH)/%.log $(GLS_ACTIVITY)/obj/bench tests/gls/saif_edit.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) tests/gls/sram_enables.py $* $(GLS_BENCH)/$*.log > /dev/null
	from=$$(sed -n 's/^FIGURE $*_from_ns //p' $(GLS_BENCH)/$*.log); to=$$(sed -n 's/^FIGURE $*_to_ns //p' $(GLS_BENCH)/$*.log); \
	test -n "$$from" -a -n "$$to" || { echo "FAIL  activity $*: no window in $(GLS_BENCH)/$*.log"; exit 1; }; \
	/usr/bin/time -f "activity $*: %e s" $(GLS_ACTIVITY)/obj/bench +test=$* +verilator+rand+reset+2 +verilator+seed+1 \
	  +activity=$(GLS_ACTIVITY)/$*.raw.saif +activity_from_ns=$$from +activity_to_ns=$$to > $(GLS_ACTIVITY)/$*.log 2>&1; \
	grep -q "^ACTIVITY $(GLS_ACTIVITY)/$*.raw.saif from $$from to $$to ns" $(GLS_ACTIVITY)/$*.log || \
	  { echo "FAIL  activity $*: the dump run did not reach the end of its window"; exit 1; }; \
	$(PYTHON_EXE) tests/gls/saif_edit.py $(GLS_ACTIVITY)/$*.raw.saif $@ --window $$from $$to
	rm -f $(GLS_ACTIVITY)/$*.raw.saif

# THE TOP'S OWN NETS
# Verilator leaves the top's own nets out of the dump above (see the
# netlist simulations document), so each run is recorded at the ports of
# the design under test and replayed in Icarus on the same cluster netlist,
# with the tile as its RTL, whose ports are those of its netlist. The replay
# must give the recorded outputs at every rising dec_clk edge of the window.
# It dumps the top's own nets over the window, and tests/gls/vcd_saif.py
# writes them, as the pins of the top's cells and ports, into the top's
# instance of the tiles' activity.
GLS_REPLAY := $(GLS_BUILD)/replay
GLS_TILE_RTL := rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/ldpc_tile*.sv)) \
  rtl/ldpc_var_node.sv rtl/ldpc_check_nodes.sv rtl/ldpc_noise.sv
gls_window = from=$$(sed -n 's/^FIGURE $(1)_from_ns //p' $(GLS_BENCH)/$(1).log); \
  to=$$(sed -n 's/^FIGURE $(1)_to_ns //p' $(GLS_BENCH)/$(1).log); \
  test -n "$$from" -a -n "$$to" || { echo "FAIL  replay $(1): no window in $(GLS_BENCH)/$(1).log"; exit 1; }; \
  from_ps=$$(awk -v ns=$$from 'BEGIN { printf "%d", ns * 1000 + 0.5 }'); \
  to_ps=$$(awk -v ns=$$to 'BEGIN { printf "%d", ns * 1000 + 0.5 }')

$(GLS_REPLAY)/%.outputs: $(GLS_BENCH)/%.log $(GLS_BENCH)/obj/bench
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) tests/gls/sram_enables.py $* $(GLS_BENCH)/$*.log > /dev/null
	$(call gls_window,$*); \
	$(GLS_BENCH)/obj/bench +test=$* +verilator+rand+reset+2 +verilator+seed+1 +stimulus=$(GLS_REPLAY)/$*.part \
	  +stimulus_from_ns=$$from +stimulus_to_ns=$$to > $(GLS_REPLAY)/$*.record.log 2>&1; \
	grep -q "^STIMULUS $(GLS_REPLAY)/$*.part from $$from to $$to ns" $(GLS_REPLAY)/$*.record.log || \
	  { echo "FAIL  replay $*: the recording did not reach the end of its window"; exit 1; }
	for kind in clocks inputs outputs; do mv $(GLS_REPLAY)/$*.part.$$kind $(GLS_REPLAY)/$*.$$kind || exit 1; done

$(GLS_REPLAY)/replay.vvp: $(GLS_CLUSTER_NETLIST) tests/gls/replay_tb.v $(GLS_TILE_RTL) $(GLS_CELLS)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s replay_tb tests/gls/replay_tb.v $(GLS_CLUSTER_NETLIST) $(GLS_TILE_RTL) $(GLS_CELLS) \
	  > $(GLS_REPLAY)/compile.log 2>&1 || { tail -20 $(GLS_REPLAY)/compile.log; exit 1; }

$(GLS_REPLAY)/%.vcd: $(GLS_REPLAY)/%.outputs $(GLS_REPLAY)/replay.vvp
	$(call gls_window,$*); \
	/usr/bin/time -f "replay $*: %e s" -o $(GLS_REPLAY)/$*.time vvp -n $(GLS_REPLAY)/replay.vvp \
	  +stimulus=$(GLS_REPLAY)/$* +dump=$@.part +from_ps=$$from_ps +to_ps=$$to_ps > $(GLS_REPLAY)/$*.log 2>&1; \
	cat $(GLS_REPLAY)/$*.time; grep "^REPLAY" $(GLS_REPLAY)/$*.log | head -25; \
	grep -q "^REPLAY PASS from $$from_ps to $$to_ps ps" $(GLS_REPLAY)/$*.log || exit 1
	mv $@.part $@

$(GLS_ACTIVITY)/%.saif: $(GLS_ACTIVITY)/%.tiles.saif $(GLS_REPLAY)/%.vcd $(GLS_CLUSTER_NETLIST) tests/gls/vcd_saif.py
	$(call gls_window,$*); \
	$(PYTHON_EXE) tests/gls/vcd_saif.py $(GLS_REPLAY)/$*.vcd --scope replay_tb/dut --window $$from_ps $$to_ps \
	  --merge $(GLS_ACTIVITY)/$*.tiles.saif --instance ldpc_cluster_tb/dut --netlist $(GLS_CLUSTER_NETLIST) \
	  --module ldpc_cluster --skip ldpc_tile --out $@

gls-activity: $(foreach run,$(GLS_POWER_RUNS),$(GLS_ACTIVITY)/$(run).saif)

# Kept, though only steps on the way to the activity.
.SECONDARY: $(foreach run,$(GLS_POWER_RUNS),$(GLS_REPLAY)/$(run).outputs $(GLS_REPLAY)/$(run).vcd \
  $(GLS_ACTIVITY)/$(run).tiles.saif)

# REPLAY: FAULT CASES
# The workload's recorded outputs with out_valid inverted at one edge in the
# middle of the window must fail the replay at that edge alone. The
# conversion must fail on a window that starts after the dump, and on a
# netlist one of whose pins is on a net that the dump does not hold.
GLS_REPLAY_FAULT := $(GLS_REPLAY)/fault

gls-replay-fault: $(GLS_REPLAY)/workload.outputs $(GLS_REPLAY)/workload.vcd $(GLS_ACTIVITY)/workload.tiles.saif \
    $(GLS_REPLAY)/replay.vvp
	rm -rf $(GLS_REPLAY_FAULT)
	mkdir -p $(GLS_REPLAY_FAULT)
	for kind in clocks inputs; do cp $(GLS_REPLAY)/workload.$$kind $(GLS_REPLAY_FAULT)/workload.$$kind || exit 1; done
	$(PYTHON_EXE) tests/gls/flip_output.py $(GLS_REPLAY)/workload.outputs $(GLS_REPLAY_FAULT)/workload.outputs 123 \
	  > $(GLS_REPLAY_FAULT)/flip.txt
	cat $(GLS_REPLAY_FAULT)/flip.txt
	$(call gls_window,workload); \
	vvp -n $(GLS_REPLAY)/replay.vvp +stimulus=$(GLS_REPLAY_FAULT)/workload +dump=$(GLS_REPLAY_FAULT)/workload.vcd \
	  +from_ps=$$from_ps +to_ps=$$to_ps > $(GLS_REPLAY_FAULT)/workload.log 2>&1; \
	grep "^REPLAY" $(GLS_REPLAY_FAULT)/workload.log | head -5; \
	if grep -q "^REPLAY PASS" $(GLS_REPLAY_FAULT)/workload.log; then \
	  echo "FAIL  gls-replay-fault: the replay passed a flipped output"; exit 1; \
	fi; \
	edge=$$(awk '{ print $$NF }' $(GLS_REPLAY_FAULT)/flip.txt); \
	test "$$(grep -c '^REPLAY FAIL: outputs at' $(GLS_REPLAY_FAULT)/workload.log)" = 1 || \
	  { echo "FAIL  gls-replay-fault: not exactly one edge failed"; exit 1; }; \
	grep -q "^REPLAY FAIL: outputs at $$edge ps" $(GLS_REPLAY_FAULT)/workload.log || \
	  { echo "FAIL  gls-replay-fault: the failing edge is not the flipped one"; exit 1; }
	@echo "PASS  gls-replay-fault: the replay fails at the flipped edge alone"
	$(call gls_window,workload); \
	if $(PYTHON_EXE) tests/gls/vcd_saif.py $(GLS_REPLAY)/workload.vcd --scope replay_tb/dut \
	    --window $$((from_ps + 1000)) $$to_ps --merge $(GLS_ACTIVITY)/workload.tiles.saif --instance ldpc_cluster_tb/dut \
	    --netlist $(GLS_CLUSTER_NETLIST) --module ldpc_cluster --skip ldpc_tile --out $(GLS_REPLAY_FAULT)/late.saif \
	    > $(GLS_REPLAY_FAULT)/late.log; then \
	  cat $(GLS_REPLAY_FAULT)/late.log; echo "FAIL  gls-replay-fault: vcd_saif.py took a window that the dump misses"; exit 1; \
	fi; \
	cat $(GLS_REPLAY_FAULT)/late.log; grep -q "^FAIL  vcd_saif: the dump starts at" $(GLS_REPLAY_FAULT)/late.log
	sed '0,/\.A(\([^)]*\))/s//.A(absent_net)/' $(GLS_CLUSTER_NETLIST) > $(GLS_REPLAY_FAULT)/renamed.v
	$(call gls_window,workload); \
	if $(PYTHON_EXE) tests/gls/vcd_saif.py $(GLS_REPLAY)/workload.vcd --scope replay_tb/dut \
	    --window $$from_ps $$to_ps --merge $(GLS_ACTIVITY)/workload.tiles.saif --instance ldpc_cluster_tb/dut \
	    --netlist $(GLS_REPLAY_FAULT)/renamed.v --module ldpc_cluster --skip ldpc_tile --out $(GLS_REPLAY_FAULT)/renamed.saif \
	    > $(GLS_REPLAY_FAULT)/renamed.log; then \
	  cat $(GLS_REPLAY_FAULT)/renamed.log; echo "FAIL  gls-replay-fault: vcd_saif.py took a pin on a net that the dump lacks"; exit 1; \
	fi; \
	cat $(GLS_REPLAY_FAULT)/renamed.log; grep -q "^FAIL  vcd_saif: 1 connections to nets that the VCD does not hold, absent_net" \
	  $(GLS_REPLAY_FAULT)/renamed.log
	@echo "PASS  gls-replay-fault: vcd_saif.py fails on a late window and on a net missing from the dump"

# POWER RATIOS
# Typical corner, the routed parasitics of both levels, each run's activity.
GLS_POWER := $(GLS_BUILD)/power

# Each run has a session of its own, because an activity read into OpenSTA
# stays on its pins until another read replaces it, so a pin that a later
# file leaves out would keep the earlier run's activity.
define gls_power
	set -- $(2); : > $(1); \
	while [ $$# -ge 2 ]; do \
	  POWER_TILE_NETLIST=$(GLS_TILE_NETLIST) POWER_TILE_SPEF=$(GLS_TILE_SPEF) \
	    POWER_CLUSTER_NETLIST=$(GLS_CLUSTER_NETLIST) POWER_CLUSTER_SPEF=$(GLS_CLUSTER_SPEF) \
	    POWER_SCOPE=ldpc_cluster_tb/dut POWER_ACTIVITY="$$1 $$2" \
	    sta -no_init -no_splash -exit -threads $(THREADS) tests/gls/power.tcl > $(1).$$1 2>&1; \
	  cat $(1).$$1 >> $(1); \
	  shift 2; \
	done
endef

gls-power: gls-activity $(GLS_CLUSTER_NETLIST)
	@mkdir -p $(GLS_POWER)
	$(call gls_power,$(GLS_POWER)/power.log,$(foreach run,$(GLS_POWER_RUNS),$(run) $(GLS_ACTIVITY)/$(run).saif))
	grep -E "^POWER|annotated" $(GLS_POWER)/power.log
	$(PYTHON_EXE) tests/gls/power_ratios.py $(GLS_POWER)/power.log

# POWER RATIOS: FAULT CASE
# The idle activity replaced by the workload's at half its toggle rate must
# fail the idle ratio, and the quarter-load activity with seven of the eight
# tiles cut out must fail the quarter run's annotation, with more pins
# unannotated than in the full workload's run.
gls-power-fault: gls-activity $(GLS_CLUSTER_NETLIST)
	@mkdir -p $(GLS_POWER)/fault
	$(PYTHON_EXE) tests/gls/saif_edit.py $(GLS_ACTIVITY)/workload.saif $(GLS_POWER)/fault/idle_scaled.saif --scale 0.5
	$(PYTHON_EXE) tests/gls/saif_edit.py $(GLS_ACTIVITY)/quarter.saif $(GLS_POWER)/fault/quarter_one_tile.saif \
	  --keep-only ldpc_cluster_tb/dut u_tile0
	$(call gls_power,$(GLS_POWER)/fault/power.log,workload $(GLS_ACTIVITY)/workload.saif quarter $(GLS_POWER)/fault/quarter_one_tile.saif idle $(GLS_POWER)/fault/idle_scaled.saif)
	if $(PYTHON_EXE) tests/gls/power_ratios.py $(GLS_POWER)/fault/power.log > $(GLS_POWER)/fault/check.log; then \
	  cat $(GLS_POWER)/fault/check.log; echo "FAIL  gls-power-fault: the check passed a scaled workload as idle"; exit 1; \
	fi
	cat $(GLS_POWER)/fault/check.log
	grep -q "^FAIL  power idle: standard cells" $(GLS_POWER)/fault/check.log
	grep -q "^FAIL  power quarter: [0-9]* of [0-9]* pins" $(GLS_POWER)/fault/check.log
	awk '/^POWER ANNOTATION/ {unannotated[$$3] = $$7} END {exit !(unannotated["quarter"] > unannotated["workload"])}' \
	  $(GLS_POWER)/fault/power.log
	@echo "PASS  gls-power-fault: the idle ratio and the quarter run's annotation fail"
