# SETTINGS
DESIGN      := fafe_csp
BUILD       := build/$(DESIGN)
BLOCK_DIR   := flow/$(DESIGN)
FLOW_LIB    := flow/lib
SETTINGS    := $(BLOCK_DIR)/settings.tcl
PLATFORM    := $(FLOW_HOME)/platforms/asap7
NUM_THREADS := 8

# RTL_FILES overrides the file list of design.json, for bring-up only.
RTL_FILES   ?=
SDC_FILE    ?= constraints/$(DESIGN)_func.sdc
SDC_INPUTS   = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)
TOP_LAYER   := $(shell sed -n 's/^set setup(top_layer) *\([A-Za-z0-9]*\).*/\1/p' $(SETTINGS))

export FLOW_HOME
export FLOW_LIB_DIR   := $(FLOW_LIB)
export FLOW_BLOCK_DIR := $(BLOCK_DIR)
export FLOW_BUILD     := $(BUILD)
export FLOW_SDC       := $(SDC_FILE)
export FLOW_RTL_FILES := $(RTL_FILES)
export NUM_THREADS

OPENROAD    := openroad -no_init -no_splash -exit
HASH        := scripts/hash_inputs
H           := $(BUILD)/hash
LOGS        := $(BUILD)/logs
RTL_INPUTS  := $(if $(RTL_FILES),$(RTL_FILES) --value "rtl $(RTL_FILES)",--json-files design.json)
STAGE_TCL   := $(FLOW_LIB)/common.tcl $(BLOCK_DIR)/setup.tcl --value "threads $(NUM_THREADS)"

.PHONY: all setup synth scan floorplan pdn global_place place flow-ci check-floorplan check-floorplan-fault scan-sim scan-sim-fault clean FORCE
.DELETE_ON_ERROR:

all: place

setup: $(BUILD)/stack/tech.lef
synth: $(BUILD)/synth.v
scan: $(BUILD)/scan.odb
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
eco_vt: $(BUILD)/eco_vt.odb
eco_clock: $(BUILD)/eco_clock.odb
eco_hold: $(BUILD)/eco_hold.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

.PHONY: cts global_route route eco eco_vt eco_clock eco_hold finish gds picture check-stack check-stack-fault digest

# STAGE RUNNER
# $(call run,STAGE,COMMAND) logs to $(LOGS)/STAGE.log and records the time.
define run
	@mkdir -p $(LOGS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 25 $(LOGS)/$(1).log; echo "$(1): FAILED, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

# CONTENT HASHES
# Each stage depends only on its hash file, which is rewritten when the
# content of an input changes, never on the dates of a new checkout.
$(H)/kit: FORCE
	@$(HASH) $@ --command "openroad -version" --command "yosys -V" \
		$(wildcard $(PLATFORM)/lef/*.lef) $(wildcard $(PLATFORM)/lib/NLDM/*.lib*) \
		$(wildcard $(PLATFORM)/yoSys/*.v) $(PLATFORM)/openRoad/make_tracks.tcl $(PLATFORM)/setRC.tcl \
		$(FLOW_HOME)/scripts/abc_area.script $(FLOW_HOME)/scripts/abc_speed.script \
		$(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $(wildcard /opt/signoff/sdc.tcl)

$(H)/setup: $(H)/kit FORCE
	@$(HASH) $@ $(H)/kit scripts/derive_stack.tcl --settings $(SETTINGS) setup

$(H)/synth: $(H)/kit FORCE
	@$(HASH) $@ $(H)/kit $(FLOW_LIB)/synth.tcl $(BLOCK_DIR)/setup.tcl --settings $(SETTINGS) synth $(RTL_INPUTS)

$(H)/scan: $(BUILD)/synth.v $(BUILD)/stack/tech.lef FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/synth.v $(BUILD)/stack/tech.lef $(FLOW_LIB)/scan.tcl $(STAGE_TCL) \
		--settings $(SETTINGS) scan

$(H)/floorplan: $(BUILD)/scan.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/scan.odb $(BUILD)/stack/make_tracks.tcl $(FLOW_LIB)/floorplan.tcl \
		$(BLOCK_DIR)/floorplan.tcl $(STAGE_TCL) --settings $(SETTINGS) floorplan

$(H)/pdn: $(BUILD)/floorplan.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/floorplan.odb $(FLOW_LIB)/pdn.tcl $(STAGE_TCL) \
		--settings $(SETTINGS) pdn --settings $(SETTINGS) floorplan

$(H)/global_place: $(BUILD)/pdn.odb $(SDC_FILE) FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/pdn.odb $(SDC_INPUTS) $(BUILD)/stack/set_rc.tcl $(FLOW_LIB)/global_place.tcl \
		$(STAGE_TCL) --settings $(SETTINGS) place --settings $(SETTINGS) synth

$(H)/place: $(BUILD)/global_place.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/global_place.odb $(SDC_INPUTS) $(BUILD)/stack/set_rc.tcl \
		$(FLOW_LIB)/place.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/repair.tcl $(wildcard $(BLOCK_DIR)/scan_chains.tcl) $(STAGE_TCL) \
		--settings $(SETTINGS) place --settings $(SETTINGS) spare --settings $(SETTINGS) repair --settings $(SETTINGS) synth

# From the clock tree on, every stage times both corners through corners.tcl.
POST_PLACE_TCL := $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/repair.tcl $(STAGE_TCL) --settings $(SETTINGS) repair

$(H)/cts_legal: $(BUILD)/place.odb $(SDC_FILE) FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/place.odb $(SDC_INPUTS) $(BUILD)/stack/set_rc.tcl $(FLOW_LIB)/cts.tcl \
		$(BLOCK_DIR)/clock.tcl $(POST_PLACE_TCL) --settings $(SETTINGS) cts \
		--settings $(SETTINGS) place --settings $(SETTINGS) synth

$(H)/cts: $(BUILD)/cts_legal.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/cts_legal.odb $(SDC_INPUTS) $(BUILD)/stack/set_rc.tcl $(FLOW_LIB)/cts_mirror.tcl \
		$(POST_PLACE_TCL) --settings $(SETTINGS) cts --settings $(SETTINGS) place

$(H)/global_route: $(BUILD)/cts.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/cts.odb $(SDC_INPUTS) $(BUILD)/stack/set_rc.tcl $(FLOW_LIB)/global_route.tcl \
		$(POST_PLACE_TCL) --settings $(SETTINGS) grt --settings $(SETTINGS) cts \
		--settings $(SETTINGS) place --settings $(SETTINGS) synth

$(H)/route: $(BUILD)/global_route.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/global_route.odb $(SDC_INPUTS) $(BUILD)/stack/set_rc.tcl $(FLOW_LIB)/route.tcl \
		$(PLATFORM)/rcx_patterns.rules $(POST_PLACE_TCL) --settings $(SETTINGS) route --settings $(SETTINGS) grt \
		--settings $(SETTINGS) cts --settings $(SETTINGS) place --settings $(SETTINGS) synth

$(H)/eco: $(BUILD)/route.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/route.odb $(BUILD)/route.spef $(SDC_INPUTS) $(BUILD)/stack/set_rc.tcl \
		$(FLOW_LIB)/eco.tcl $(BLOCK_DIR)/eco.tcl scripts/clock_latency_release_1_0.txt $(PLATFORM)/rcx_patterns.rules $(POST_PLACE_TCL) \
		--settings $(SETTINGS) eco --settings $(SETTINGS) route --settings $(SETTINGS) grt \
		--settings $(SETTINGS) cts --settings $(SETTINGS) place --settings $(SETTINGS) synth

$(H)/eco_vt: $(BUILD)/eco.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/eco.odb $(BUILD)/eco.spef $(SDC_INPUTS) $(BUILD)/stack/set_rc.tcl \
		$(FLOW_LIB)/eco_vt.tcl $(FLOW_LIB)/eco_vt_hold.tcl $(FLOW_LIB)/eco_vt_apply.tcl $(FLOW_LIB)/wires.tcl \
		$(POST_PLACE_TCL) \
		--settings $(SETTINGS) eco_vt --settings $(SETTINGS) grt \
		--settings $(SETTINGS) cts --settings $(SETTINGS) place --settings $(SETTINGS) synth

$(H)/eco_clock: $(BUILD)/eco_vt.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/eco_vt.odb $(BUILD)/eco.spef $(SDC_INPUTS) $(BUILD)/stack/set_rc.tcl \
		$(FLOW_LIB)/eco_clock.tcl $(FLOW_LIB)/wires.tcl $(PLATFORM)/rcx_patterns.rules $(POST_PLACE_TCL) \
		--settings $(SETTINGS) eco_clock --settings $(SETTINGS) route --settings $(SETTINGS) grt \
		--settings $(SETTINGS) cts --settings $(SETTINGS) place --settings $(SETTINGS) synth

$(H)/eco_hold: $(BUILD)/eco_clock.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/eco_clock.odb $(BUILD)/eco_clock.spef $(SDC_INPUTS) $(BUILD)/stack/set_rc.tcl \
		$(FLOW_LIB)/eco_hold.tcl $(FLOW_LIB)/eco_vt_hold.tcl $(FLOW_LIB)/wires.tcl $(POST_PLACE_TCL) \
		--settings $(SETTINGS) eco_vt --settings $(SETTINGS) cts --settings $(SETTINGS) synth

$(H)/finish: $(BUILD)/eco_hold.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/eco_hold.odb $(FLOW_LIB)/finish.tcl $(FLOW_LIB)/wires.tcl $(STAGE_TCL) \
		--settings $(SETTINGS) finish

$(H)/gds: $(BUILD)/final.odb FORCE
	@$(HASH) $@ $(H)/kit $(BUILD)/final.def $(BUILD)/stack/stack.txt $(BUILD)/stack/tech.lef $(FLOW_LIB)/gds.tcl \
		$(BLOCK_DIR)/setup.tcl $(PLATFORM)/KLayout/asap7.lyt $(PLATFORM)/KLayout/asap7.lyp \
		$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) --settings $(SETTINGS) finish

# STAGES
$(BUILD)/stack/tech.lef: $(H)/setup
	$(call run,setup,tclsh scripts/derive_stack.tcl $(PLATFORM) $(TOP_LAYER) $(BUILD)/stack)

# Yosys gets a private temporary folder: its cache of merged Liberty views
# is keyed so that a bad merge from another run would be reused.
$(BUILD)/synth.v: $(H)/synth
	@mkdir -p $(BUILD)/reports $(BUILD)/tmp
	@rm -rf $(BUILD)/tmp/yosys
	$(call run,synth,env TMPDIR=$(abspath $(BUILD)/tmp/yosys) sh -c 'mkdir -p $$TMPDIR && yosys -c $(FLOW_LIB)/synth.tcl')

$(BUILD)/scan.odb: $(H)/scan
	$(call run,scan,$(OPENROAD) $(FLOW_LIB)/scan.tcl)

$(BUILD)/floorplan.odb: $(H)/floorplan
	$(call run,floorplan,$(OPENROAD) $(FLOW_LIB)/floorplan.tcl)

$(BUILD)/pdn.odb: $(H)/pdn
	$(call run,pdn,$(OPENROAD) $(FLOW_LIB)/pdn.tcl)

$(BUILD)/global_place.odb: $(H)/global_place
	$(call run,global_place,$(OPENROAD) $(FLOW_LIB)/global_place.tcl)

$(BUILD)/place.odb: $(H)/place
	$(call run,place,$(OPENROAD) $(FLOW_LIB)/place.tcl)

$(BUILD)/cts_legal.odb: $(H)/cts_legal
	$(call run,cts,$(OPENROAD) $(FLOW_LIB)/cts.tcl)

# Mirroring runs in a session of its own, see cts_mirror.tcl.
$(BUILD)/cts.odb: $(H)/cts
	$(call run,cts_mirror,$(OPENROAD) $(FLOW_LIB)/cts_mirror.tcl)

# The stage stops with an error unless the global route has no overflow.
$(BUILD)/global_route.odb: $(H)/global_route
	$(call run,global_route,$(OPENROAD) $(FLOW_LIB)/global_route.tcl)

# Also writes route.def, route.spef and route.png.
$(BUILD)/route.odb: $(H)/route
	$(call run,route,$(OPENROAD) $(FLOW_LIB)/route.tcl)

$(BUILD)/eco.odb: $(H)/eco
	$(call run,eco,$(OPENROAD) $(FLOW_LIB)/eco.tcl)

# Threshold swaps only: the ECO's wires and parasitics stand. The first
# session picks the swaps, the second makes them on the ECO's database.
$(BUILD)/eco_vt.odb: $(H)/eco_vt
	$(call run,eco_vt,$(OPENROAD) $(FLOW_LIB)/eco_vt.tcl)
	$(call run,eco_vt_apply,$(OPENROAD) $(FLOW_LIB)/eco_vt_apply.tcl)

# Moves a register off a trunk net where its clock pin slew is over the
# limit, and routes the two nets again. Also writes eco_clock.spef.
$(BUILD)/eco_clock.odb: $(H)/eco_clock
	$(call run,eco_clock,$(OPENROAD) $(FLOW_LIB)/eco_clock.tcl)

# Threshold swaps for hold on the clock-pin ECO's database, wires unchanged.
$(BUILD)/eco_hold.odb: $(H)/eco_hold
	$(call run,eco_hold,$(OPENROAD) $(FLOW_LIB)/eco_hold.tcl)

# Also writes final.def and final.v.
$(BUILD)/final.odb: $(H)/finish
	$(call run,finish,$(OPENROAD) $(FLOW_LIB)/finish.tcl)

$(BUILD)/final.gds: $(H)/gds
	$(call run,gds,tclsh $(FLOW_LIB)/gds.tcl)

# LAYOUT PICTURE
# Placed cells, macros, the notch and the outline of the final layout, with
# filler, decap and tap cells drawn faintly and the spare cells enlarged.
PICTURE_LEFS := $(BUILD)/stack/tech.lef $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef

picture: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --mark spare_ $(BUILD)/final.def $@ $(PICTURE_LEFS)
	@test -s $@ || { echo "$@: not written"; exit 1; }

# STACK CHECK
# check-stack-fault plants one M8 square in a copy of the GDS and passes only
# when the check fails on that shape.
STACK_FAULT := build/check_fail/final_m8.gds

check-stack: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_no_upper_metal.py $(BUILD)/final.gds

check-stack-fault: $(BUILD)/final.gds
	@mkdir -p $(dir $(STACK_FAULT))
	$(PYTHON_EXE) scripts/plant_m8_shape.py $(BUILD)/final.gds $(STACK_FAULT)
	@if $(PYTHON_EXE) scripts/check_no_upper_metal.py $(STACK_FAULT) > $(STACK_FAULT:.gds=.log) 2>&1; then \
		cat $(STACK_FAULT:.gds=.log); echo "check-stack-fault: the check passed a GDS with an M8 shape"; exit 1; \
	fi
	@cat $(STACK_FAULT:.gds=.log)
	@grep -q 'shapes above M7' $(STACK_FAULT:.gds=.log) || { echo "check-stack-fault: the check failed for another reason"; exit 1; }
	@echo "check-stack-fault: the check failed on the planted M8 shape"

# CONTINUOUS INTEGRATION
# Setup through global placement, then the checks: unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supplies.
# The floorplan and scan targets are held on the legalised placement, since
# the global placer may leave port buffers across the notch's edge.
flow-ci: $(BUILD)/global_place.odb $(BUILD)/place.odb
	$(call run,ci_checks,$(OPENROAD) $(FLOW_LIB)/ci_checks.tcl)
	$(call check_floorplan,$(BUILD)/place.odb)

# FLOORPLAN AND SCAN TARGETS
# flow-ci gives the check the global placement, on which it stitches the
# chains in memory with the flow's own script.
FAULT_DIR   := build/check_fail

define check_floorplan
	$(call run,check_floorplan,env CHECK_DB=$(1) $(OPENROAD) scripts/check_floorplan.tcl)
	@cat $(BUILD)/reports/check_floorplan.txt
endef

# $(call expect_failure,NAME,CHECK,EDIT) applies EDIT to a copy of the placed
# database and passes only if the check fails on it, at CHECK.
define expect_failure
	@mkdir -p $(FAULT_DIR)
	@echo 'read_db $(BUILD)/place.odb; $(3); write_db $(FAULT_DIR)/$(1).odb' | \
		openroad -no_init -no_splash > $(FAULT_DIR)/$(1)_edit.log 2>&1
	@if env CHECK_DB=$(FAULT_DIR)/$(1).odb CHECK_REPORT=$(FAULT_DIR)/$(1).txt \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FAULT_DIR)/$(1).log 2>&1; then \
		echo "check-floorplan-fault: $(1) passed the check"; exit 1; \
	fi
	@grep '^FAIL $(2) ' $(FAULT_DIR)/$(1).txt || { echo "check-floorplan-fault: $(1) did not fail $(2)"; exit 1; }
endef

check-floorplan: $(BUILD)/place.odb
	$(call check_floorplan,$(BUILD)/place.odb)

check-floorplan-fault: $(BUILD)/place.odb
	$(call expect_failure,rotated_macro,macros,foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "fakeram_256x128"} { $$inst setPlacementStatus PLACED; $$inst setOrient R90; $$inst setPlacementStatus FIRM; break } })
	$(call expect_failure,moved_pin,pins,place_pin -pin_name sus_valid -layer M5 -location {100 0} -force_to_die_boundary)

# SCAN SHIFT SIMULATION
# The placed netlist shifts a pattern through every chain, and scan-sim-fault
# expects the same run to fail with one scan input cut.
SIM_DIR     := build/scan_sim

scan-sim: $(BUILD)/place.odb
	$(call run,scan_sim,scripts/scan_shift_sim.sh $(BUILD)/place.odb $(BUILD)/scan_chains.json $(SIM_DIR)/shift)
	@grep -E '^SCAN SHIFT' $(SIM_DIR)/shift/sim.log

SCAN_FAULT_DB ?= $(BUILD)/place.odb

scan-sim-fault: $(SCAN_FAULT_DB)
	@mkdir -p $(FAULT_DIR)
	@echo 'read_db $(SCAN_FAULT_DB); foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] findMTerm SI] ne "NULL"} { [$$inst findITerm SI] disconnect; puts "cut [$$inst getName]/SI"; break } }; write_db $(FAULT_DIR)/cut_scan_input.odb' | \
		openroad -no_init -no_splash > $(FAULT_DIR)/cut_scan_input_edit.log 2>&1
	@if scripts/scan_shift_sim.sh $(FAULT_DIR)/cut_scan_input.odb $(BUILD)/scan_chains.json $(SIM_DIR)/cut_scan_input; then \
		echo "scan-sim-fault: a cut scan input passed"; exit 1; \
	fi
	@grep '^SCAN SHIFT FAIL' $(SIM_DIR)/cut_scan_input/sim.log || { echo "scan-sim-fault: the simulation did not run"; exit 1; }

# HOUSEKEEPING
clean:
	rm -rf $(BUILD)

FORCE:

# SIGN-OFF AND CI
# signoff empties its --out folder, so every run has its own.
SIGNOFF        := signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS)
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: lock bench early model ci

lock:
	signoff lock

bench:
	$(SIGNOFF) --only $(FUNCTION_CHECKS) --out build/signoff/function

# BIN COUNT GUARD
# The RTL elaborates at 16 and 32 bins and stops at 24. The fault target
# runs the check on a copy of the RTL without the guard.
BINS_DIR   := build/checks/bins
BINS_FAULT := $(FAULT_DIR)/bins_unguarded

bins-check:
	$(call own_check,$(BINS_DIR)/bins_check.log,scripts/bins_check.sh . $(BINS_DIR),BINS,^BINS CHECK PASS)

bins-check-fault:
	@rm -rf $(BINS_FAULT) && mkdir -p $(BINS_FAULT)/rtl
	@cp rtl/*.sv $(BINS_FAULT)/rtl/
	@sed -i '/: g_set_count/,/^  end/d' $(BINS_FAULT)/rtl/csp_gather.sv
	@! grep -q g_set_count $(BINS_FAULT)/rtl/csp_gather.sv || { echo "bins-check-fault: the guard is still in the copy"; exit 1; }
	$(call own_fault,$(BINS_FAULT)/bins_check.log,scripts/bins_check.sh $(BINS_FAULT) $(BINS_FAULT)/logs,^BINS CHECK FAIL NUM_BINS=24 elaborated)

# BENCH SEED SWEEP
# Every bench run with seeds 1 to 33, where sign-off runs seed 1 alone. It
# stands outside CI and make signoff. The bench of release 1.0 (commit
# 01dfc68) found the ring empty at the spill base change with seeds 5, 16
# and 24 of the spill test, a fault of its stimulus that the present bench
# corrects. The fault target runs those seeds with the spill test's wait for
# a ray in the ring cut out of a copy of the bench.
.PHONY: bench-seeds bench-seeds-fault bins-check bins-check-fault
SEEDS_DIR   := build/bench_seeds
BENCH_SEEDS := scripts/bench_seeds.sh -j $(NUM_THREADS)

bench-seeds:
	$(call own_check,$(SEEDS_DIR)/bench.log,$(BENCH_SEEDS) design.json $(SEEDS_DIR)/bench,bench_seeds|BENCH SEEDS|FAIL ,^BENCH SEEDS PASS)

SEEDS_FAULT := $(FAULT_DIR)/bench_seeds_no_wait

bench-seeds-fault:
	@rm -rf $(SEEDS_FAULT) && mkdir -p $(SEEDS_FAULT)/tb
	@cp tb/*.sv $(SEEDS_FAULT)/tb/
	@sed -i '/w < 8 && model.rays_in_ring() == 0; w++/d' $(SEEDS_FAULT)/tb/fafe_csp_tb.sv
	@! grep -q 'w < 8 && model.rays_in_ring' $(SEEDS_FAULT)/tb/fafe_csp_tb.sv || { echo "bench-seeds-fault: the wait is still in the copy"; exit 1; }
	@sed 's#"tb/fafe_csp_tb.sv"#"$(SEEDS_FAULT)/tb/fafe_csp_tb.sv"#' design.json > $(SEEDS_FAULT)/design.json
	$(call own_fault,$(SEEDS_FAULT)/bench_seeds.log,$(BENCH_SEEDS) --only +test=spill --seeds '5 16 24' $(SEEDS_FAULT)/design.json $(SEEDS_FAULT)/runs,^BENCH SEEDS FAIL [1-3] of 3 runs)

early: $(BUILD)/place.odb
	$(SIGNOFF) --early $(BUILD)/place.odb --out build/signoff/early

model:
	scripts/run_models.sh

# The function checks run beside the flow and its early run, each part in a
# make of its own with a log of its own. The two thread counts add up to the
# 15 cores of the CI machine. The flow's count enters its stage hashes, and
# 8 keeps them equal to those of a plain make.
CI_DIR              := build/ci
CI_FUNCTION_THREADS ?= 7
CI_FLOW_THREADS     ?= 8
CI_PARTS            := function flow

ci: lock
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "ci: function checks on $(CI_FUNCTION_THREADS) threads, log in $(CI_DIR)/function.log"
	@echo "ci: flow and early run on $(CI_FLOW_THREADS) threads, log in $(CI_DIR)/flow.log"
	+@start=$$(date +%s); \
	( $(MAKE) --no-print-directory -k NUM_THREADS=$(CI_FUNCTION_THREADS) bench bins-check > $(CI_DIR)/function.log 2>&1; \
	  status=$$?; \
	  echo "ci: function checks ended after $$(( $$(date +%s) - start )) s, exit $$status" >> $(CI_DIR)/function.log; \
	  exit $$status ) & \
	function_pid=$$!; \
	$(MAKE) --no-print-directory NUM_THREADS=$(CI_FLOW_THREADS) flow-ci early > $(CI_DIR)/flow.log 2>&1; \
	flow_status=$$?; \
	echo "ci: flow and early run ended after $$(( $$(date +%s) - start )) s, exit $$flow_status" >> $(CI_DIR)/flow.log; \
	wait $$function_pid; \
	function_status=$$?; \
	for part in $(CI_PARTS); do echo "== $$part"; cat $(CI_DIR)/$$part.log; done; \
	failed=""; \
	[ $$function_status -eq 0 ] || failed="$$failed function"; \
	[ $$flow_status -eq 0 ] || failed="$$failed flow"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every part passed in $$(( $$(date +%s) - start )) s"

include signoff.mk
include handoff.mk

# DATABASE DIGESTS
# One line per stage database, for comparing two builds with diff. Four
# sessions run at a time, each on one thread.
DIGEST_STAGES := scan floorplan pdn global_place place cts global_route route eco eco_vt eco_clock eco_hold final
DIGEST_DIR    ?= $(BUILD)/tmp/digest
DIGEST_FILE   ?= $(BUILD)/reports/digest.txt

digest:
	@mkdir -p $(DIGEST_DIR) $(dir $(DIGEST_FILE))
	@for stage in $(DIGEST_STAGES); do test -f $(BUILD)/$$stage.odb || { echo "digest: no $(BUILD)/$$stage.odb"; exit 1; }; done
	@printf '%s\n' $(DIGEST_STAGES) | xargs -P 4 -I STAGE sh -c \
		'env CHECK_DB=$(BUILD)/STAGE.odb DIGEST_DIR=$(DIGEST_DIR) $(OPENROAD) scripts/db_digest.tcl > $(DIGEST_DIR)/STAGE.log 2>&1 || { tail -n 5 $(DIGEST_DIR)/STAGE.log; exit 255; }'
	@for stage in $(DIGEST_STAGES); do grep '^DIGEST ' $(DIGEST_DIR)/$$stage.log || { echo "digest: $$stage printed no digest"; exit 1; }; done > $(DIGEST_FILE)
	@cat $(DIGEST_FILE)
