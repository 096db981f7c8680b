# HAND-OFF VIEWS
# Every OpenROAD session loads the whole block, several GB, so the views are
# built one at a time, also under make -j.
HANDOFF         := $(BUILD)/handoff
HANDOFF_RUN     := $(HANDOFF)/run
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := slow fast
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_LIB     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/$(DESIGN),.gds .v .lef .spef _spares.txt) $(HANDOFF_SDC) $(HANDOFF_LIB)
HANDOFF_MODEL_SDC := $(HANDOFF_RUN)/$(DESIGN)_func_model.sdc
HANDOFF_SCRIPTS := $(FLOW_LIB)/handoff.tcl $(FLOW_LIB)/common.tcl $(BLOCK_DIR)/setup.tcl $(SETTINGS)
HANDOFF_SESSION  = env HANDOFF_VIEW=$(1) HANDOFF_OUT=$@.part $(OPENROAD) $(FLOW_LIB)/handoff.tcl
HANDOFF_MANIFEST := $(HANDOFF)/MANIFEST.txt
RUN             ?= unrecorded

.PHONY: handoff handoff-views handoff-check handoff-check-fault
.NOTPARALLEL: handoff handoff-views handoff-check handoff-check-fault

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST)

handoff: handoff-views

# Written by the ECO stage together with eco.odb, and by the place stage
$(BUILD)/eco_clock.spef: $(BUILD)/eco_clock.odb ;
$(BUILD)/spares.txt: $(BUILD)/place.odb ;

# FLOW OUTPUTS
# The views follow the content of the final layout. The own checks hold the
# flow's outputs with make -o, which would also keep views built from an
# earlier layout, so the views depend on this hash instead of the files.
HANDOFF_INPUTS := $(BUILD)/final.gds $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/eco_clock.spef $(BUILD)/spares.txt

$(H)/handoff: $(HANDOFF_INPUTS) FORCE
	@$(HASH) $@ $(HANDOFF_INPUTS)

# $(call handoff_view,NAME,COMMAND) runs COMMAND, which writes $@.part, and
# keeps the file only when it is there and not empty.
define handoff_view
	@mkdir -p $(HANDOFF_RUN)
	@rm -f $@.part
	$(call run,handoff_$(1),$(2))
	@test -s $@.part || { rm -f $@.part; echo "$@: not written or empty, see $(LOGS)/handoff_$(1).log"; exit 1; }
	@mv -f $@.part $@
endef

# LAYOUT AND PARASITICS
$(HANDOFF)/$(DESIGN).gds: $(H)/handoff
	$(call handoff_view,gds,cp $(BUILD)/final.gds $@.part)

$(HANDOFF)/$(DESIGN).spef: $(H)/handoff
	$(call handoff_view,spef,cp $(BUILD)/eco_clock.spef $@.part)

# SPARE CELLS
# The place stage's list of spare groups, for a later metal-only change.
$(HANDOFF)/$(DESIGN)_spares.txt: $(H)/handoff
	$(call handoff_view,spares,cp $(BUILD)/spares.txt $@.part)

# NETLIST
# final.v carries the tap cells (fill is left out by the finish stage). They
# have no pins, so each is one line, and none may be left.
$(HANDOFF)/$(DESIGN).v: $(H)/handoff
	$(call handoff_view,netlist,sh -c "grep -v -E '^ *TAPCELL_ASAP7_75t_[A-Z]+ [^ ]+ \(\);' $(BUILD)/final.v > $@.part")
	@if grep -q -E 'TAPCELL|FILLER' $@; then echo "$@: tap or fill cells left"; rm -f $@; exit 1; fi

# ABSTRACT
$(HANDOFF)/$(DESIGN).lef: $(H)/handoff $(HANDOFF_SCRIPTS)
	$(call handoff_view,lef,$(call HANDOFF_SESSION,lef))

# MODE CONSTRAINTS
$(HANDOFF_SDC): $(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(wildcard constraints/*.tcl) \
		$(H)/handoff $(HANDOFF_SCRIPTS) $(FLOW_LIB)/corners.tcl
	$(call handoff_view,sdc_$*,env FLOW_SDC=$< $(call HANDOFF_SESSION,sdc))

# TIMING MODELS
$(HANDOFF_MODEL_SDC): constraints/$(DESIGN)_func.sdc $(wildcard constraints/*.tcl) scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl $< $@

$(HANDOFF_LIB): $(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_MODEL_SDC) $(H)/handoff $(HANDOFF_SCRIPTS)
	$(call handoff_view,liberty_$*,env FLOW_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_CORNER=$* $(call HANDOFF_SESSION,liberty))

# MANIFEST
# The run (make handoff RUN=r09), the commit and the sha256 of every view,
# in a form that sha256sum -c reads in the views' folder. The manifest is
# written again when the inputs of the views change or when RUN is given.
# It does not follow the dates of the view files, so that a view changed
# after the manifest fails the check below.
HANDOFF_VIEW_INPUTS := $(H)/handoff $(HANDOFF_SCRIPTS) $(FLOW_LIB)/corners.tcl scripts/handoff_sdc.tcl \
	$(wildcard constraints/*.sdc constraints/*.tcl)

ifeq ($(origin RUN),command line)
$(HANDOFF_MANIFEST): FORCE
endif

$(HANDOFF_MANIFEST): $(HANDOFF_VIEW_INPUTS) | $(HANDOFF_VIEWS)
	tclsh scripts/handoff_manifest.tcl write $@ '$(RUN)' $(HANDOFF_VIEWS)

# PIN AND MANIFEST CHECKS
# The abstract's signal pins must be the netlist's ports and every model's
# pins, by name and direction, and every view must have its sha256 in the
# manifest. One fault renames one LEF pin in a copy, the other changes a
# copy of the abstract after the manifest was written.
HANDOFF_CHECK    = tclsh scripts/handoff_check.tcl $(DESIGN) $(HANDOFF)/$(DESIGN).v $(1) $(HANDOFF_LIB)
HANDOFF_FAULT   := $(HANDOFF_RUN)/$(DESIGN)_wrong_pin.lef
MANIFEST_CHECK   = tclsh scripts/handoff_manifest.tcl check $(HANDOFF_MANIFEST) $(1)
MANIFEST_FAULT  := $(HANDOFF_RUN)/changed/$(DESIGN).lef

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST)
	$(call own_check,$(HANDOFF_RUN)/handoff_check.log,$(call HANDOFF_CHECK,$(HANDOFF)/$(DESIGN).lef),pins|mismatch|HANDOFF PINS,^HANDOFF PINS PASS)
	$(call own_check,$(HANDOFF_RUN)/manifest_check.log,$(call MANIFEST_CHECK,$(HANDOFF_VIEWS)),mismatch|HANDOFF MANIFEST,^HANDOFF MANIFEST PASS)

handoff-check-fault: $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST)
	@mkdir -p $(HANDOFF_RUN)
	sed -e 's/^\( *\)PIN ntf_valid$$/\1PIN ntf_valid_planted/' -e 's/^\( *\)END ntf_valid$$/\1END ntf_valid_planted/' \
		$(HANDOFF)/$(DESIGN).lef > $(HANDOFF_FAULT)
	@grep -q 'PIN ntf_valid_planted$$' $(HANDOFF_FAULT) || { echo "$@: no pin ntf_valid in the abstract to rename"; exit 1; }
	$(call own_fault,$(HANDOFF_RUN)/handoff_check_fault.log,$(call HANDOFF_CHECK,$(HANDOFF_FAULT)),^mismatch: .* has ntf_valid_planted)
	@mkdir -p $(dir $(MANIFEST_FAULT))
	cp $(HANDOFF)/$(DESIGN).lef $(MANIFEST_FAULT)
	echo '# changed after the manifest' >> $(MANIFEST_FAULT)
	$(call own_fault,$(HANDOFF_RUN)/manifest_check_fault.log,$(call MANIFEST_CHECK,$(filter-out $(HANDOFF)/$(DESIGN).lef,$(HANDOFF_VIEWS)) $(MANIFEST_FAULT)),^mismatch: $(DESIGN).lef has sha256)
