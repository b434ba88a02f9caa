# Whinchat-SOPT build

TOP := whinchat_sopt
BUILD := build/$(TOP)
export FLOW_HOME ?= /opt/orfs/flow
RTL := $(sort $(wildcard rtl/*.sv))
HEADERS := $(sort $(wildcard rtl/*.svh))

.PHONY: synth floorplan place ci-flow eqcheck check-floorplan FORCE
.DELETE_ON_ERROR:

include tools/tools.mk

# Stamp of input contents
# A stage runs again only when the checksum of its inputs changes, not when a date does.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(BUILD)/synth.sum: $(RTL) $(HEADERS) constraints/func.sdc tools/synth.tcl FORCE
	$(stamp)
$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(SYNTHESIS) $(BUILD) $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(BUILD)/synth.log
synth: $(BUILD)/synth.v

# Layout stages, each from the one before
$(BUILD)/floorplan.sum: $(BUILD)/synth.v flow/floorplan.tcl
$(BUILD)/scan_swap.sum: $(BUILD)/floorplan.odb flow/scan_swap.tcl
$(BUILD)/pdn.sum: $(BUILD)/scan_swap.odb flow/pdn.tcl
$(BUILD)/place_global.sum: $(BUILD)/pdn.odb flow/place_global.tcl
$(BUILD)/scan_stitch.sum: $(BUILD)/place_global.odb flow/scan_stitch.tcl
$(BUILD)/place_detail.sum: $(BUILD)/scan_stitch.odb flow/place_detail.tcl
$(BUILD)/%.sum: flow/setup.tcl constraints/func.sdc FORCE
	$(stamp)
$(BUILD)/%.odb: $(BUILD)/%.sum
	@echo "running $*"
	$(LAYOUT) flow/$*.tcl > $(BUILD)/$*.log 2>&1 || { tail -20 $(BUILD)/$*.log; exit 1; }

floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place_detail.odb
	grep -E '^(worst slack|tns|Design area|SLVT)|Region' $(BUILD)/place_detail.log $(BUILD)/floorplan.log

# Flow of the continuous integration, through global placement and stitching
ci-flow: $(BUILD)/scan_stitch.odb
	$(LAYOUT) flow/check_design.tcl > $(BUILD)/check_design.log 2>&1; status=$$?; cat $(BUILD)/check_design.log | grep -v '^read '; test $$status -eq 0
	! $(UNMATCHED) $(BUILD)/place_global.log $(BUILD)/check_design.log

# Floorplan and scan targets
# The check must also fail on each bad case kept under tests/cases.
check-floorplan: $(BUILD)/scan_stitch.odb
	$(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; status=$$?; grep -E '^(pass|FAIL)|Floorplan check' $(BUILD)/check_floorplan.log; test $$status -eq 0
	for case in tests/cases/floorplan_*.tcl; do \
		FLOORPLAN_CASE=$$case $(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1 && { echo "$$case was not caught"; exit 1; }; \
		grep -E '^FAIL|Floorplan check' $(BUILD)/check_floorplan_case.log; echo "$$case caught"; \
	done
