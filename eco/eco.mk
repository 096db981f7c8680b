# HASH-SHIFT ECO
# Release 1.1 is the release layout with a functional patch. The frozen RTL
# and testbench stay as they are. Make patches copies of them, resynthesises
# the patched RTL and edits the release database into build/fafe_csp_eco.
RELEASE_BUILD := build/$(DESIGN)
ECO_BUILD     := build/$(DESIGN)_eco
ECO_SOURCES   := build/eco/src
# The release RTL with the rectification points kept, synthesised for their
# release functions
ECO_REFERENCE := build/$(DESIGN)_eco_reference
ECO_POINTS    := u_gather.held_set u_gather.refill_set u_gather.note_set
# Each point is built from eco/set_point.sv, synthesised on its own, with its
# ports on these nets (reg: a register's output)
ECO_POINT_INPUTS := u_gather.held_set=shader:u_gather.held_source,key:reg:hash_key \
                    u_gather.refill_set=shader:reg:refill_insert_shader,key:reg:hash_key \
                    u_gather.note_set=shader:reg:note_shader,key:reg:hash_key
ECO_POINT_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz))
# Not hash/: the own checks run with BUILD set to the ECO folder
ECO_H       := $(ECO_BUILD)/hash_eco
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
RTL_LIST    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL     := $(addprefix $(ECO_SOURCES)/,$(RTL_LIST))
REFERENCE_RTL := $(addprefix build/eco/reference/,$(RTL_LIST))
ECO_MODES   := func shift capture
# The release stages hash their thread count, so the ECO takes its own count
# and leaves theirs alone.
ECO_THREADS ?= $(NUM_THREADS)
ECO_ENV      = env FLOW_BUILD=$(ECO_BUILD) ECO_BASE_BUILD=$(RELEASE_BUILD) NUM_THREADS=$(ECO_THREADS)

.PHONY: eco-sources eco-synth eco-patch eco-route eco-timing eco-gds

eco-sources: $(ECO_SOURCES)/patched.txt
eco-synth: $(ECO_BUILD)/synth.v
eco-patch: $(ECO_BUILD)/eco_patch.tcl
eco-route: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# $(call eco_run,STAGE,COMMAND) logs to $(ECO_LOGS)/STAGE.log and records the time.
define eco_run
	@mkdir -p $(ECO_LOGS)
	@echo "eco $(1): running, log in $(ECO_LOGS)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(ECO_LOGS)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.txt; \
		echo "eco $(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 25 $(ECO_LOGS)/$(1).log; echo "eco $(1): FAILED, see $(ECO_LOGS)/$(1).log"; exit 1; \
	fi
endef

# CONTENT HASHES
$(ECO_H)/sources: FORCE
	@mkdir -p $(ECO_H)
	@$(HASH) $@ $(shell find rtl tb -type f | sort) $(ECO_PATCHES) eco/rtl_points.patch

$(ECO_H)/synth: $(RELEASE_BUILD)/hash/kit $(ECO_SOURCES)/patched.txt FORCE
	@$(HASH) $@ $(RELEASE_BUILD)/hash/kit $(ECO_RTL) $(FLOW_LIB)/synth.tcl $(BLOCK_DIR)/setup.tcl --settings $(SETTINGS) synth

ECO_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
	$(foreach vt,LVT SLVT RVT,$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_LEFS = $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef

$(ECO_H)/reference: $(RELEASE_BUILD)/hash/kit $(ECO_SOURCES)/patched.txt FORCE
	@$(HASH) $@ $(RELEASE_BUILD)/hash/kit $(REFERENCE_RTL) $(FLOW_LIB)/synth.tcl $(BLOCK_DIR)/setup.tcl --settings $(SETTINGS) synth

$(ECO_H)/point: FORCE
	@mkdir -p $(ECO_H)
	@$(HASH) $@ eco/set_point.sv $(ECO_POINT_LIBS) --command "yosys -V"

$(ECO_H)/patch: $(RELEASE_BUILD)/final.odb $(ECO_BUILD)/synth.v $(ECO_REFERENCE)/synth.v $(ECO_BUILD)/set_point.v FORCE
	@$(HASH) $@ $(RELEASE_BUILD)/final.def $(ECO_BUILD)/synth.v $(ECO_REFERENCE)/synth.v $(ECO_BUILD)/set_point.v \
		eco/eco_patch.py $(ECO_LIBS) $(ECO_LEFS) --value "points $(ECO_POINTS) $(ECO_POINT_INPUTS)"

ECO_ROUTE_TCL := eco/eco_route.tcl eco/eco_timing.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/corners.tcl \
	$(FLOW_LIB)/repair.tcl $(FLOW_LIB)/wires.tcl $(BLOCK_DIR)/setup.tcl --value "threads $(ECO_THREADS)"

$(ECO_H)/route: $(ECO_BUILD)/eco_patch.tcl $(RELEASE_BUILD)/final.odb $(RELEASE_BUILD)/eco.spef FORCE
	@$(HASH) $@ $(RELEASE_BUILD)/hash/kit $(RELEASE_BUILD)/final.odb $(RELEASE_BUILD)/eco.spef $(ECO_BUILD)/eco_patch.tcl $(ECO_ROUTE_TCL) \
		eco/access_nets.txt \
		$(SDC_INPUTS) $(foreach mode,$(ECO_MODES),constraints/$(DESIGN)_$(mode).sdc) $(RELEASE_BUILD)/stack/set_rc.tcl \
		$(PLATFORM)/rcx_patterns.rules --settings $(SETTINGS) eco --settings $(SETTINGS) route \
		--settings $(SETTINGS) grt --settings $(SETTINGS) cts --settings $(SETTINGS) place \
		--settings $(SETTINGS) synth --settings $(SETTINGS) finish

$(ECO_H)/gds: $(ECO_BUILD)/final.odb FORCE
	@$(HASH) $@ $(RELEASE_BUILD)/hash/kit $(ECO_BUILD)/final.def $(ECO_BUILD)/stack/stack.txt $(ECO_BUILD)/stack/tech.lef \
		$(FLOW_LIB)/gds.tcl $(BLOCK_DIR)/setup.tcl $(PLATFORM)/KLayout/asap7.lyt $(PLATFORM)/KLayout/asap7.lyp \
		$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) --settings $(SETTINGS) finish

# SOURCES
$(ECO_SOURCES)/patched.txt: $(ECO_H)/sources
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
		echo $$patch >> $@.part; \
	done
	rm -rf build/eco/reference
	mkdir -p build/eco/reference
	cp -r rtl build/eco/reference/
	patch -d build/eco/reference -p1 --forward --no-backup-if-mismatch < eco/rtl_points.patch
	mv $@.part $@

# SYNTHESIS
# The flow's own script, unchanged, on the patched copy of the RTL.
$(ECO_BUILD)/synth.v: $(ECO_H)/synth
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/tmp
	@rm -rf $(ECO_BUILD)/tmp/yosys
	$(call eco_run,synth,$(ECO_ENV) FLOW_RTL_FILES="$(ECO_RTL)" \
		TMPDIR=$(abspath $(ECO_BUILD)/tmp/yosys) sh -c 'mkdir -p $$TMPDIR && yosys -c $(FLOW_LIB)/synth.tcl')

# The release RTL with the points kept, for their release functions
$(ECO_REFERENCE)/synth.v: $(ECO_H)/reference
	@mkdir -p $(ECO_REFERENCE)/reports $(ECO_REFERENCE)/tmp
	@rm -rf $(ECO_REFERENCE)/tmp/yosys
	$(call eco_run,reference,$(ECO_ENV) FLOW_BUILD=$(ECO_REFERENCE) FLOW_RTL_FILES="$(REFERENCE_RTL)" \
		TMPDIR=$(abspath $(ECO_REFERENCE)/tmp/yosys) sh -c 'mkdir -p $$TMPDIR && yosys -c $(FLOW_LIB)/synth.tcl')

# The set of one insert source, mapped by ABC to the LVT cells at SS
$(ECO_BUILD)/set_point.v: $(ECO_H)/point
	@mkdir -p $(ECO_BUILD)
	$(call eco_run,point,yosys -p "read_slang eco/set_point.sv --top set_point; synth -top set_point -flatten; \
		abc $(addprefix -liberty ,$(ECO_POINT_LIBS)) -dont_use *xp*; opt_clean -purge; \
		write_verilog -noattr -noexpr $@.part")
	@mv $@.part $@

# PATCH
# Also writes eco_changes.txt, the changed registers and the cells and nets
# that the patch adds, removes and reconnects.
$(ECO_BUILD)/eco_patch.tcl: $(ECO_H)/patch
	$(call eco_run,patch,python3 eco/eco_patch.py $(RELEASE_BUILD)/final.def $(ECO_BUILD)/synth.v $(ECO_BUILD) \
		--liberty $(ECO_LIBS) --lef $(ECO_LEFS) --points $(ECO_POINTS) --reference $(ECO_REFERENCE)/synth.v \
		--point-netlist $(ECO_BUILD)/set_point.v --point-inputs $(ECO_POINT_INPUTS))

# PLACEMENT, ROUTING AND TIMING
# Also writes final.def, final.v, eco.spef and reports/eco_hash.txt. Every
# mode is timed afterwards, one session each, on the release layout and on
# the ECO's.
# A stage that stops on a pin without access point (FLW-0207) has listed
# that pin's net in eco_access_nets.txt and runs again, up to
# ECO_ROUTE_ATTEMPTS times.
ECO_ROUTE_ATTEMPTS ?= 6

# eco/access_nets.txt holds the nets that earlier runs found so, and each
# starts without wires.
$(ECO_BUILD)/final.odb: $(ECO_H)/route
	rm -rf $(ECO_BUILD)/stack
	cp -r $(RELEASE_BUILD)/stack $(ECO_BUILD)/stack
	cp $(RELEASE_BUILD)/scan_chains.json $(ECO_BUILD)/scan_chains.json
	cp eco/access_nets.txt $(ECO_BUILD)/eco_access_nets.txt
	@mkdir -p $(ECO_LOGS)
	@attempt=1; start=$$(date +%s); \
	while true; do \
		echo "eco route: attempt $$attempt, log in $(ECO_LOGS)/route_$$attempt.log"; \
		if $(ECO_ENV) $(OPENROAD) eco/eco_route.tcl > $(ECO_LOGS)/route_$$attempt.log 2>&1; then break; fi; \
		if ! grep -q 'FLW-0207' $(ECO_LOGS)/route_$$attempt.log || [ $$attempt -ge $(ECO_ROUTE_ATTEMPTS) ]; then \
			tail -n 25 $(ECO_LOGS)/route_$$attempt.log; echo "eco route: FAILED, see $(ECO_LOGS)/route_$$attempt.log"; exit 1; \
		fi; \
		attempt=$$((attempt + 1)); \
	done; \
	echo "route $$(( $$(date +%s) - start )) s, $$attempt attempts" >> $(ECO_LOGS)/times.txt; \
	echo "eco route: done in $$(( $$(date +%s) - start )) s, $$attempt attempts"
	@for mode in $(ECO_MODES); do \
		for layout in release eco; do \
			build=$$([ $$layout = release ] && echo $(RELEASE_BUILD) || echo $(ECO_BUILD)); \
			$(ECO_ENV) FLOW_SDC=constraints/$(DESIGN)_$$mode.sdc ECO_TIMING_BUILD=$$build \
				ECO_TIMING_NAME=eco_hash_$${mode}_$$layout \
				$(OPENROAD) eco/eco_timing.tcl > $(ECO_LOGS)/timing_$${mode}_$$layout.log 2>&1 || \
				{ tail -n 20 $(ECO_LOGS)/timing_$${mode}_$$layout.log; exit 1; }; \
			echo "$$mode $$layout:" $$(cat $(ECO_BUILD)/reports/eco_hash_$${mode}_$${layout}_timing.txt); \
		done; \
	done
	@cat $(ECO_BUILD)/reports/eco_hash.txt | grep -v '^[a-z_]*net \|^added \|^removed \|^resized '

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/eco.spef: $(ECO_BUILD)/final.odb ;

# GDS
$(ECO_BUILD)/final.gds: $(ECO_H)/gds
	$(call eco_run,gds,$(ECO_ENV) tclsh $(FLOW_LIB)/gds.tcl)
