# OWN SIGN-OFF CHECKS
# Each check has a -fault target that runs it on a bad input and passes only
# when the check fails for that reason.
CHECK_DIR   := build/checks
FINAL_DB    := $(BUILD)/final.odb
FINAL_GDS   := $(BUILD)/final.gds

OWN_CHECKS   := reset-x slvt-share check-stack scan-sim-final check-floorplan handoff-check clock-slew clock-report \
                spare-check
OWN_FAULTS   := reset-x-fault slvt-share-fault check-stack-fault scan-sim-fault check-floorplan-fault handoff-check-fault \
                clock-slew-fault clock-report-fault spare-check-fault
FLOW_OUTPUTS := $(FINAL_DB) $(FINAL_GDS) $(BUILD)/place.odb $(BUILD)/eco.odb

.PHONY: reset-x reset-x-fault slvt-share slvt-share-fault scan-sim-final signoff-own signoff-own-fault signoff

# $(call own_check,LOG,COMMAND,PREFIXES,PASS) shows the lines of LOG that
# start with one of PREFIXES, and fails unless COMMAND exits 0 with a line
# that matches PASS.
define own_check
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then status=0; else status=1; fi; \
	grep -E '^($(3))' $(1) | head -n 40; \
	if [ $$status -ne 0 ] || ! grep -Eq '$(4)' $(1); then echo "$@: FAILED, see $(1)"; exit 1; fi
endef

# $(call own_fault,LOG,COMMAND,REASON) passes only when COMMAND fails and
# LOG holds a line that matches REASON.
define own_fault
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then tail -n 5 $(1); echo "$@: the check passed a bad input"; exit 1; fi
	@grep -E '$(3)' $(1) | head -n 5 | grep . || { tail -n 10 $(1); echo "$@: the check failed for another reason"; exit 1; }
	@echo "$@: the check failed on the bad input as intended"
endef

# RESET AND X
# Icarus, four-state, on the gate-level netlist with the kit's cell models.
# Icarus 13 cannot compile the RTL (assignment patterns into packed structs),
# so the check runs on the netlist. The fault forces ntf_ready to X ten
# cycles after the release.
RESET_X_NETLIST ?= $(BUILD)/final.v

# Written by the finish stage together with final.odb
$(BUILD)/final.v: $(FINAL_DB) ;

reset-x: $(RESET_X_NETLIST)
	$(call own_check,$(CHECK_DIR)/reset_x.log,scripts/reset_x_sim.sh $(RESET_X_NETLIST) $(CHECK_DIR)/reset_x,reset_x|RESET X|.*(error|Unknown module),^RESET X PASS)

reset-x-fault: $(RESET_X_NETLIST)
	$(call own_fault,$(FAULT_DIR)/reset_x_forced.log,scripts/reset_x_sim.sh $(RESET_X_NETLIST) $(FAULT_DIR)/reset_x_forced ntf_ready,^reset_x: ntf_ready is x)

# SLVT SHARE
SLVT_CHECK = env CHECK_DB=$(1) CHECK_REPORT=$(2) timeout 1800 $(OPENROAD) scripts/check_slvt_share.tcl
SLVT_FAULT := $(FAULT_DIR)/slvt_swapped

slvt-share: $(FINAL_DB)
	$(call own_check,$(CHECK_DIR)/slvt_share.log,$(call SLVT_CHECK,$(FINAL_DB),$(CHECK_DIR)/slvt_share.txt),SLVT SHARE,^SLVT SHARE PASS)

slvt-share-fault: $(FINAL_DB)
	@mkdir -p $(FAULT_DIR)
	env EDIT_DB_IN=$(FINAL_DB) EDIT_DB_OUT=$(SLVT_FAULT).odb $(OPENROAD) scripts/swap_to_slvt.tcl > $(SLVT_FAULT)_edit.log 2>&1
	@grep '^swap_to_slvt:' $(SLVT_FAULT)_edit.log
	$(call own_fault,$(SLVT_FAULT).log,$(call SLVT_CHECK,$(SLVT_FAULT).odb,$(SLVT_FAULT).txt),^SLVT SHARE FAIL [0-9.]+% SLVT)

# CLOCK TREES
# Both checks read final.odb with the parasitics of the ECO, which the
# threshold swaps after it leave valid. Each runs nine OpenROAD sessions, one
# per corner and mode, three at a time.
.PHONY: clock-slew clock-slew-fault clock-report clock-report-fault clock-latency-release clock-latency-fault
FINAL_SPEF   := $(BUILD)/eco_clock.spef
CLOCK_CHECK   = scripts/clock_sessions.sh scripts/$(1).tcl "$(2)" $(3) $(FINAL_SPEF) $(4)
CLOCK_EDIT    = env EDIT_DB_IN=$(FINAL_DB) EDIT_DB_OUT=$(2).odb CLOCK_FAULT=$(1) $(OPENROAD) scripts/clock_fault_db.tcl > $(2)_edit.log 2>&1
SLEW_FAULT   := $(FAULT_DIR)/clock_buffer_downsized
UNCLOCKED    := $(FAULT_DIR)/clock_pin_cut

clock-slew: $(FINAL_DB)
	$(call own_check,$(CHECK_DIR)/clock_slew.log,$(call CLOCK_CHECK,check_clock_slew,CLOCK SLEW,$(FINAL_DB),$(CHECK_DIR)/clock_slew.txt),CLOCK SLEW,^CLOCK SLEW PASS 9 sessions)

# The clk_core tree buffer with the largest fanout becomes an HB1xp67.
clock-slew-fault: $(FINAL_DB)
	@mkdir -p $(FAULT_DIR)
	$(call CLOCK_EDIT,downsize,$(SLEW_FAULT))
	@grep '^clock_fault:' $(SLEW_FAULT)_edit.log
	$(call own_fault,$(SLEW_FAULT).log,$(call CLOCK_CHECK,check_clock_slew,CLOCK SLEW,$(SLEW_FAULT).odb,$(SLEW_FAULT).txt),^CLOCK SLEW FAIL SS [a-z]+: [0-9]+ pins over the limit)

clock-report: $(FINAL_DB)
	$(call own_check,$(CHECK_DIR)/clock_report.log,$(call CLOCK_CHECK,clock_report,CLOCK REPORT,$(FINAL_DB),$(CHECK_DIR)/clock_report.txt),CLOCK REPORT,^CLOCK REPORT PASS 9 sessions)

# One register loses its clock pin's connection. The latency fault runs first.
clock-report-fault: $(FINAL_DB) clock-latency-fault
	@mkdir -p $(FAULT_DIR)
	$(call CLOCK_EDIT,unclock,$(UNCLOCKED))
	@grep '^clock_fault:' $(UNCLOCKED)_edit.log
	$(call own_fault,$(UNCLOCKED).log,$(call CLOCK_CHECK,clock_report,CLOCK REPORT,$(UNCLOCKED).odb,$(UNCLOCKED).txt),^CLOCK REPORT FAIL [A-Z]+ [a-z]+: 1 register or SRAM clock pins unclocked)

# PORT REGISTER LATENCY
# clock-report holds the mean latency from each clock pin to the port
# registers, in func mode at SS and FF, within 10 ps of the figures of release
# 1.0 in CLOCK_LATENCY_RELEASE. clock-latency-release writes that file from
# the build of release 1.0 that RELEASE_BUILD names, one session at a time.
CLOCK_LATENCY_RELEASE := scripts/clock_latency_release_1_0.txt
LATENCY_SHIFTED       := $(FAULT_DIR)/clock_latency_shifted
LATENCY_ROWS          := ^clk_(core|mem) (SS|FF) -?[0-9.]+$$
LATENCY_SHIFTED_CHECK  = env CLOCK_CORNERS=SS CLOCK_MODES=func CLOCK_LATENCY_RELEASE=$(LATENCY_SHIFTED).figures \
                         $(call CLOCK_CHECK,clock_report,CLOCK REPORT,$(FINAL_DB),$(LATENCY_SHIFTED).txt)

# $(call latency_record,DATABASE,SPEF,CORNERS,OUT) runs func mode at each
# corner and keeps the rows of the port register means.
define latency_record
	@rm -f $(4).rows
	@for corner in $(3); do \
		env FLOW_BUILD=$(dir $(1)) CLOCK_CORNERS=$$corner CLOCK_MODES=func CLOCK_LATENCY_RECORD=1 \
			scripts/clock_sessions.sh scripts/clock_report.tcl "CLOCK REPORT" $(1) $(2) $(4)_$$corner.txt \
			> $(4)_$$corner.log 2>&1 || { tail -n 5 $(4)_$$corner.log; echo "$@: the session at $$corner failed"; exit 1; }; \
		grep -E '$(LATENCY_ROWS)' $(4)_$$corner.txt >> $(4).rows; \
	done
	@test "$$(grep -c . $(4).rows)" -eq $$(( 2 * $(words $(3)) )) || { cat $(4).rows; echo "$@: rows missing in $(4).rows"; exit 1; }
endef

clock-latency-release:
	@test -f "$(RELEASE_BUILD)/final.odb" -a -f "$(RELEASE_BUILD)/eco.spef" \
		|| { echo "$@: RELEASE_BUILD must name the build folder of release 1.0, with final.odb and eco.spef"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	$(call latency_record,$(RELEASE_BUILD)/final.odb,$(RELEASE_BUILD)/eco.spef,SS FF,$(CHECK_DIR)/clock_latency_release)
	@commit=$$(git -C $(RELEASE_BUILD) log -1 --format=%h) || exit 1; \
	{ echo "# Written by scripts/clock_report.tcl (make clock-latency-release) from final.odb and eco.spef of a build of commit $$commit."; \
	  cat $(CHECK_DIR)/clock_latency_release.rows; } > $(CLOCK_LATENCY_RELEASE)
	@cat $(CLOCK_LATENCY_RELEASE)

# The figures of this layout at SS with the clk_core mean moved 15 ps. The
# check must fail on them whichever side of release 1.0 the layout lies.
clock-latency-fault: $(FINAL_DB)
	@mkdir -p $(FAULT_DIR)
	$(call latency_record,$(FINAL_DB),$(FINAL_SPEF),SS,$(LATENCY_SHIFTED)_record)
	@awk '$$1 == "clk_core" && $$2 == "SS" { $$3 = sprintf("%.1f", $$3 + 15) } 1' $(LATENCY_SHIFTED)_record.rows > $(LATENCY_SHIFTED).figures
	@cat $(LATENCY_SHIFTED).figures
	$(call own_fault,$(LATENCY_SHIFTED).log,$(LATENCY_SHIFTED_CHECK),^CLOCK REPORT FAIL SS func: clk_core port register latency .* -1[45]\.[0-9] ps apart)

# SPARE CELLS
# The check holds final.odb to the spare list of the place stage and to the
# scan chains. The faults move one spare gate 5 um and put one spare flop on
# a gated clock.
.PHONY: spare-check spare-check-fault
SPARE_CHECK  = env CHECK_DB=$(1) SPARE_LIST=$(BUILD)/spares.txt SCAN_CHAINS=$(BUILD)/scan_chains.json \
               timeout 1800 $(OPENROAD) scripts/check_spares.tcl
SPARE_EDIT   = env EDIT_DB_IN=$(FINAL_DB) EDIT_DB_OUT=$(2).odb SPARE_FAULT=$(1) $(OPENROAD) scripts/spare_fault_db.tcl > $(2)_edit.log 2>&1
SPARE_MOVED := $(FAULT_DIR)/spare_gate_moved
SPARE_GATED := $(FAULT_DIR)/spare_flop_gated

spare-check: $(FINAL_DB)
	$(call own_check,$(CHECK_DIR)/spare_check.log,$(call SPARE_CHECK,$(FINAL_DB)),spare check|SPARE CHECK,^SPARE CHECK PASS)

spare-check-fault: $(FINAL_DB)
	@mkdir -p $(FAULT_DIR)
	$(call SPARE_EDIT,move,$(SPARE_MOVED))
	@grep '^spare_fault:' $(SPARE_MOVED)_edit.log
	$(call own_fault,$(SPARE_MOVED).log,$(call SPARE_CHECK,$(SPARE_MOVED).odb),^SPARE CHECK FAIL spare_[0-9]+_[0-9]+ moved from)
	$(call SPARE_EDIT,gate,$(SPARE_GATED))
	@grep '^spare_fault:' $(SPARE_GATED)_edit.log
	$(call own_fault,$(SPARE_GATED).log,$(call SPARE_CHECK,$(SPARE_GATED).odb),^SPARE CHECK FAIL flop spare_[0-9]+_[0-9]+ is clocked through the clock gate)

# SCAN ON THE FINAL DATABASE
# The floorplan check keeps its own target on place.odb, where utilisation is
# defined.
scan-sim-final: $(FINAL_DB)
	$(call own_check,$(CHECK_DIR)/scan_sim.log,scripts/scan_shift_sim.sh $(FINAL_DB) $(BUILD)/scan_chains.json $(CHECK_DIR)/scan_sim,chain|SCAN SHIFT,^SCAN SHIFT PASS)

# ALL OWN CHECKS
# Every check runs, whatever the others give. The loop is marked recursive,
# so that make -n runs it and each target is looked up.
define run_all
	+@failed=""; \
	for target in $(2); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $(if $(KEEP_FLOW),$(addprefix -o ,$(FLOW_OUTPUTS))) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
	echo "$(1): all passed"
endef

signoff-own:
	$(call run_all,$@,$(OWN_CHECKS))

signoff-own-fault:
	$(call run_all,$@,$(OWN_FAULTS))

# FULL SIGN-OFF
# The stages build the GDS, then the signoff command and the own checks run
# side by side on whatever the build gave. The own checks take the flow's
# outputs as they are, so a stage that failed is not run again for each of
# them, and they write nothing that the command reads. The command records
# its figures in runs/signoff.csv. SIGNOFF OPEN counts as passed, since every
# open item stands in signoff/pending.
# The sub-makes are called through SUBMAKE, because a recipe line that names
# MAKE directly runs under make -n, and this one would start the sign-off.
SUBMAKE = $(MAKE) --no-print-directory
SIGNOFF_RUN_THREADS ?= 8

signoff:
	@failed=""; \
	$(SUBMAKE) $(FINAL_GDS) || failed="$$failed build"; \
	mkdir -p build/signoff; rm -f build/signoff/*.status; \
	echo "signoff: own checks beside the command, log in build/signoff/own.log"; \
	( $(SUBMAKE) KEEP_FLOW=1 signoff-own > build/signoff/own.log 2>&1; echo $$? > build/signoff/own.status ) & \
	own=$$!; \
	{ signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_RUN_THREADS) --record --out build/signoff/full; \
		echo $$? > build/signoff/full.status; } 2>&1 | tee build/signoff/full.log; \
	wait $$own; \
	cat build/signoff/own.log; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' build/signoff/full.log | tail -n 1); \
	echo "signoff: $$verdict"; \
	case "$$(cat build/signoff/full.status) $$verdict" in \
		"0 SIGNOFF PASS"*|"0 SIGNOFF OPEN"*) ;; \
		*) failed="$$failed full";; \
	esac; \
	[ "$$(cat build/signoff/own.status)" = 0 ] || failed="$$failed signoff-own"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: signed off, own checks passed"
