# Whinchat-SOPT build

TOP := whinchat_sopt
BUILD := build/$(TOP)
export FLOW_HOME ?= /opt/orfs/flow
RTL := $(sort $(wildcard rtl/*.sv))
HEADERS := $(sort $(wildcard rtl/*.svh))

.PHONY: synth floorplan place cts route final gds views signoff own-checks loop-latency-record check-clock picture ci-flow equivalence check-floorplan FORCE
.PHONY: eco-sources eco-synth eco eco-equivalence eco-equivalence-words eco-synthesis-equivalence eco-gds eco-views eco-views-readback eco-own-checks eco-signoff eco-picture
.DELETE_ON_ERROR:

# Copy of the sources with ECO 1 applied, and its layout
ECO := build/$(TOP)_eco1
ECO_BUILD := $(ECO)/build/$(TOP)

# Database that detailed placement starts from
# Where the flow settings set SPARE_CELLS = 1, the spare stage comes between stitching and detailed placement.
SPARE_CELLS := $(shell sed -n 's/^SPARE_CELLS *= *//p' flow/config.mk 2>/dev/null | tail -1)
PLACED := $(if $(filter 1,$(SPARE_CELLS)),spares,scan_stitch)

include tools/tools.mk

# Stamp of input contents
# A stage runs again only when the checksum of its inputs changes, not when a date does.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(BUILD)/synth.sum: $(RTL) $(HEADERS) constraints/func.sdc tools/synth.tcl flow/config.mk FORCE
	$(stamp)
$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(SYNTHESIS) $(BUILD) $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	$(SYNTH_FIGURES) $(BUILD)/synth.log
synth: $(BUILD)/synth.v

# Layout stages, each from the one before
$(BUILD)/floorplan.sum: $(BUILD)/synth.v flow/floorplan.tcl $(wildcard runs/pins.txt)
$(BUILD)/scan_swap.sum: $(BUILD)/floorplan.odb flow/scan_swap.tcl
$(BUILD)/pdn.sum: $(BUILD)/scan_swap.odb flow/pdn.tcl
$(BUILD)/place_global.sum: $(BUILD)/pdn.odb flow/place_global.tcl
$(BUILD)/scan_stitch.sum: $(BUILD)/place_global.odb flow/scan_stitch.tcl
$(BUILD)/spares.sum: $(BUILD)/scan_stitch.odb flow/spares.tcl flow/spare_grid.py
$(BUILD)/place_detail.sum: $(BUILD)/$(PLACED).odb flow/place_detail.tcl
$(BUILD)/cts.sum: $(BUILD)/place_detail.odb flow/cts.tcl flow/clock_report.tcl
$(BUILD)/scan_hold.sum: $(BUILD)/cts.odb flow/scan_hold.tcl constraints/shift.sdc
$(BUILD)/route.sum: $(BUILD)/scan_hold.odb flow/route.tcl
$(BUILD)/eco.sum: $(BUILD)/route.odb flow/eco.tcl
$(BUILD)/%.sum: flow/setup.tcl flow/config.mk constraints/func.sdc FORCE
	$(stamp)
$(BUILD)/%.odb: $(BUILD)/%.sum
	@echo "running $*"
	$(LAYOUT) flow/$*.tcl > $(BUILD)/$*.log 2>&1 || { tail -20 $(BUILD)/$*.log; exit 1; }

# The ECO stage saves the final layout
# Where the flow settings set POWER_RECOVERY = 1, it saves eco.odb and the recovery stage saves the final layout.
POWER_RECOVERY := $(shell sed -n 's/^POWER_RECOVERY *= *//p' flow/config.mk 2>/dev/null | tail -1)
ifeq ($(POWER_RECOVERY),1)
# Sessions of their own time the shift mode before and after it, and the stage fails if shift hold fell.
$(BUILD)/recover.sum: $(BUILD)/eco.odb flow/recover.tcl flow/recover_shift.tcl constraints/shift.sdc
$(BUILD)/final.odb: $(BUILD)/recover.sum
	@echo "running recover"
	RECOVER_STAGE=eco $(LAYOUT) flow/recover_shift.tcl > $(BUILD)/recover_shift_eco.log 2>&1 || { tail -20 $(BUILD)/recover_shift_eco.log; exit 1; }
	$(LAYOUT) flow/recover.tcl > $(BUILD)/recover.log 2>&1 || { tail -20 $(BUILD)/recover.log; exit 1; }
	RECOVER_STAGE=final $(LAYOUT) flow/recover_shift.tcl > $(BUILD)/recover_shift_final.log 2>&1 \
		|| { tail -20 $(BUILD)/recover_shift_final.log; rm -f $@; exit 1; }
	grep -hE '^(Shift hold|pass|FAIL)' $(BUILD)/recover_shift_eco.log $(BUILD)/recover_shift_final.log
else
$(BUILD)/final.odb: $(BUILD)/eco.sum
	@echo "running eco"
	$(LAYOUT) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
endif
$(BUILD)/%.def: $(BUILD)/%.odb ;

floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place_detail.odb
	grep -E '^(worst slack|tns|Design area|SLVT|Spares)|Region' $(BUILD)/place_detail.log $(BUILD)/floorplan.log \
		$(if $(filter 1,$(SPARE_CELLS)),$(BUILD)/spares.log)

cts: $(BUILD)/cts.odb
	grep -E '^(pass|FAIL) |^worst slack|^tns|delay buffers' $(BUILD)/cts.log

route: $(BUILD)/route.odb
	grep -E '^worst slack|^tns|overflow|violations|Design area' $(BUILD)/route.log | tail -12

final: $(BUILD)/final.odb
	grep -E '^worst slack|^tns|slack:|ECO|No repair|Design area' $(BUILD)/eco.log
	$(if $(filter 1,$(POWER_RECOVERY)),grep -E '^(Start|Left out|Pass|Recovery|Reserve|Cells by flavor)' $(BUILD)/recover.log)

# GDS of the final layout
$(BUILD)/gds.sum: $(BUILD)/final.def flow/gds.py
$(BUILD)/final.gds: $(BUILD)/gds.sum
	klayout -zz -r flow/gds.py -rd design=$(BUILD)/final.def -rd out=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
		> $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
gds: $(BUILD)/final.gds
	tail -3 $(BUILD)/gds.log

# Hand-off views
# The constraints of each mode, the netlist and the abstract come from one session each,
# and the timing model and parasitics of each corner from a session of their own.
VIEWS := $(BUILD)/views
$(BUILD)/views.sum: $(BUILD)/final.odb $(BUILD)/final.gds flow/views.tcl flow/views_timing.tcl constraints/shift.sdc
$(VIEWS)/$(TOP).lef: $(BUILD)/views.sum
	@mkdir -p $(VIEWS)
	for view in func shift slow typical fast; do \
		echo "writing the $$view views"; \
		VIEW=$$view $(LAYOUT) flow/views.tcl > $(VIEWS)/$$view.log 2>&1 || { tail -20 $(VIEWS)/$$view.log; exit 1; }; \
		grep -E '^(insertion|  SRAM|database|derated) ' $(VIEWS)/$$view.log || true; \
	done
	cp $(BUILD)/final.gds $(VIEWS)/$(TOP).gds
views: $(VIEWS)/$(TOP).lef
	ls -l $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_*.lib $(VIEWS)/$(TOP)_*.spef $(VIEWS)/$(TOP)_*.sdc

# Read each view back in a fresh session: the abstract alone, the netlist with each corner's SPEF and a mode's
# constraints, and each corner's Liberty against flat timing at the ports, whose session must come first.
# The read-back must also fail on each damaged view kept under tests/cases (views_PART_*.tcl).
.PHONY: views-readback views-readback-only
READBACK_RUNS := lef netlist:slow:func netlist:typical:func netlist:fast:func netlist:slow:shift \
	ports:slow model:slow ports:typical model:typical ports:fast model:fast
views-readback: $(VIEWS)/$(TOP).lef
	$(MAKE) --no-print-directory views-readback-only
views-readback-only:
	test -s $(VIEWS)/$(TOP).gds
	@status=0; for run in $(READBACK_RUNS); do \
		set -- $$(echo $$run | tr : ' '); log=$(BUILD)/views_check/readback_$$(echo $$run | tr : _).log; \
		READBACK=$$1 READBACK_CORNER=$${2:-slow} READBACK_MODE=$${3:-func} $(LAYOUT) flow/views_readback.tcl > $$log 2>&1 || status=1; \
		grep -E '^(pass|FAIL|LEF|  pins|  VDD|  VSS|  obstructions|netlist|model|insertion|Views readback)' $$log; \
		grep -qE '^Views readback: (PASS|FAIL)' $$log || { echo "stopped without a verdict"; tail -5 $$log; status=1; }; \
	done; test $$status -eq 0
	for case in tests/cases/views_*.tcl; do \
		part=$$(basename $$case .tcl | cut -d_ -f2); log=$(BUILD)/views_check/readback_case.log; \
		VIEWS_CASE=$$case READBACK=$$part $(LAYOUT) flow/views_readback.tcl > $$log 2>&1 && { echo "$$case was not caught"; exit 1; }; \
		grep -q '^Views readback: FAIL' $$log || { echo "$$case stopped without a verdict"; tail -5 $$log; exit 1; }; \
		grep -E '^FAIL ' $$log; echo "$$case caught"; \
	done

# Clock insertion and skew, after the tree and on the final layout
# The report must also fail on each case of tightened limits kept under tests/cases.
check-clock: $(BUILD)/cts.odb $(BUILD)/final.odb
	for stage in cts final; do \
		CLOCK_STAGE=$$stage $(LAYOUT) flow/clock_report.tcl > $(BUILD)/clock_report_$$stage.log 2>&1; status=$$?; \
		grep -E '^(pass|FAIL) |Clock report' $(BUILD)/clock_report_$$stage.log; test $$status -eq 0 || exit 1; \
	done
	for case in tests/cases/clock_*.tcl; do \
		CLOCK_STAGE=cts CLOCK_CASE=$$case $(LAYOUT) flow/clock_report.tcl > $(BUILD)/clock_report_case.log 2>&1; \
		grep -q '^Clock report: FAIL' $(BUILD)/clock_report_case.log || { echo "$$case was not caught"; exit 1; }; \
		grep -E '^FAIL ' $(BUILD)/clock_report_case.log; echo "$$case caught"; \
	done

# Pictures of the placed and the routed layout, side by side
picture: $(BUILD)/place_detail.def $(BUILD)/final.def
	for stage in place_detail final; do \
		QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$$stage.def PICTURE_WIDTH=600 PICTURE=$(BUILD)/$$stage.png \
			openroad -no_splash -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || exit 1; \
	done
	magick $(BUILD)/place_detail.png $(BUILD)/final.png +append -colors 16 PNG8:doc/layout.png
	ls -l doc/layout.png

# ECO 1: the tracking-limit flag on the released layout
# The patches in eco/ are applied to a copy of the sources under build/, which also holds the ECO's layout
# in build/whinchat_sopt of its own, so that the release's scripts run there unchanged through links.
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCES := $(RTL) $(HEADERS) design.json $(sort $(wildcard model/*.py)) \
	$(sort $(shell find tests -type f -not -name '*.pyc' 2>/dev/null))

$(ECO)/sources.sum: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	$(stamp)
$(ECO)/design.json: $(ECO)/sources.sum
	rm -rf $(ECO)/rtl $(ECO)/model $(ECO)/tests $(ECO)/design.json
	mkdir -p $(ECO_BUILD)
	cp -r rtl model tests design.json $(ECO)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO) < $$patch || exit 1; \
	done
	for link in flow constraints tools; do ln -sfn $(CURDIR)/$$link $(ECO)/$$link; done
eco-sources: $(ECO)/design.json

# Synthesize the patched RTL
# The synthesis script reads the headers from rtl/, so the patches must leave them alone.
ECO_RTL = $(sort $(wildcard $(ECO)/rtl/*.sv))
$(ECO_BUILD)/synth.v: $(ECO)/design.json constraints/func.sdc tools/synth.tcl
	! grep -q '^+++ .*\.svh' $(ECO_PATCHES)
	$(SYNTHESIS) $(ECO_BUILD) $(ECO_RTL) > $(ECO_BUILD)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	$(SYNTH_FIGURES) $(ECO_BUILD)/synth.log
eco-synth: $(ECO_BUILD)/synth.v

# The same edit on the release's synthesized netlist gives the reference for equivalence
# Its registers must be exactly those that synthesis of the patched RTL names.
$(ECO_BUILD)/synth_patched.v: $(BUILD)/synth.v $(ECO_BUILD)/synth.v eco/limit_flag.tcl flow/setup.tcl constraints/func.sdc
	ECO_MODE=netlist ECO_BUILD=$(ECO_BUILD) $(LAYOUT) eco/limit_flag.tcl > $(ECO_BUILD)/eco_netlist.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/eco_netlist.log; exit 1; }
	grep -E '^ECO' $(ECO_BUILD)/eco_netlist.log
	for netlist in $@ $(ECO_BUILD)/synth.v; do \
		grep -oE '^\s*(DFF|SDF|ICG)[A-Za-z0-9_]* \S+' $$netlist | awk '{ print $$2 }' | sort > $$netlist.registers; \
	done
	diff $@.registers $(ECO_BUILD)/synth.v.registers && echo "registers: $$(wc -l < $@.registers), the same as synthesis of the patched RTL"

# The database edit starts from the release's final layout
$(ECO_BUILD)/eco.sum: $(BUILD)/final.odb eco/limit_flag.tcl flow/setup.tcl flow/config.mk constraints/func.sdc $(ECO_BUILD)/synth_patched.v FORCE
	$(stamp)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.sum
	@echo "running the ECO"
	ECO_BUILD=$(ECO_BUILD) $(LAYOUT) eco/limit_flag.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.odb ;
eco: $(ECO_BUILD)/final.odb
	grep -E '^ECO|^Chain|^worst slack|^tns' $(ECO_BUILD)/eco.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(ECO_BUILD)/final.def -rd out=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
		> $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
eco-gds: $(ECO_BUILD)/final.gds

# Hand-off views of release 1.1, written and read back by the release's scripts in the copy
ECO_VIEWS := $(ECO_BUILD)/views
$(ECO_VIEWS)/$(TOP).lef: $(ECO_BUILD)/final.gds flow/views.tcl flow/views_timing.tcl constraints/shift.sdc
	@mkdir -p $(ECO_VIEWS)
	for view in func shift slow typical fast; do \
		echo "writing the $$view views of release 1.1"; \
		(cd $(ECO) && VIEW=$$view $(LAYOUT) flow/views.tcl) > $(ECO_VIEWS)/$$view.log 2>&1 || { tail -20 $(ECO_VIEWS)/$$view.log; exit 1; }; \
		grep -E '^(insertion|  SRAM|database|derated) ' $(ECO_VIEWS)/$$view.log || true; \
	done
	cp $(ECO_BUILD)/final.gds $(ECO_VIEWS)/$(TOP).gds
eco-views: $(ECO_VIEWS)/$(TOP).lef
eco-views-readback: $(ECO_VIEWS)/$(TOP).lef
	$(MAKE) --no-print-directory -C $(ECO) -f $(CURDIR)/Makefile views-readback-only

# The project's own checks on the ECO's layout and sources
eco-own-checks: $(ECO_BUILD)/final.gds
	ECO=$(ECO) LAYOUT="$(LAYOUT)" bash eco/own_checks.sh

# Picture of the routed ECO layout with the new cells marked
eco-picture: $(ECO_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_WIDTH=700 PICTURE=$(ECO_BUILD)/eco.png \
		PICTURE_MARK='eco1_* *saturated* *status_limit* *data_held?58?* *data_out?58?* *bypass_register?3?*' \
		openroad -no_splash -no_init -exit eco/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || { tail -5 $(ECO_BUILD)/picture.log; exit 1; }
	magick $(ECO_BUILD)/eco.png -fill none -stroke white -strokewidth 2 \
		-draw "$$(awk '{ printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 7, $$2 }' $(ECO_BUILD)/eco.png.marks)" \
		-colors 32 PNG8:doc/eco1_layout.png
	ls -l doc/eco1_layout.png

ECO_SIGNOFF_OUT ?= build/signoff_eco1
# Print the logs of steps that ran beside a sign-off, and fail if any of them failed
# Each step writes NAME.log and NAME.status in the folder; only one of them may walk the build stamps.
define report_beside
	for part in $(2); do \
		echo "=== $$part"; cat $(1)/$$part.log; \
		test "$$(cat $(1)/$$part.status 2>/dev/null)" = 0 || { echo "=== $$part failed"; status=1; }; \
	done
endef

# The sign-off, the equivalence jobs and the own checks with the read-back run side by side.
ECO_BESIDE := $(ECO_BUILD)/beside
eco-signoff: $(ECO_BUILD)/final.gds $(ECO_VIEWS)/$(TOP).lef $(ECO_BUILD)/synth.v $(ECO_BUILD)/synth_patched.v
	@rm -rf $(ECO_BESIDE) && mkdir -p $(ECO_BESIDE)
	{ part=0; $(MAKE) --no-print-directory eco-synthesis-equivalence || part=1; \
		$(MAKE) --no-print-directory eco-equivalence-composed || part=1; echo $$part > $(ECO_BESIDE)/equivalence.status; \
	} > $(ECO_BESIDE)/equivalence.log 2>&1 & \
	{ part=0; ECO=$(ECO) LAYOUT="$(LAYOUT)" bash eco/own_checks.sh || part=1; \
		$(MAKE) --no-print-directory -C $(ECO) -f $(CURDIR)/Makefile views-readback-only || part=1; echo $$part > $(ECO_BESIDE)/checks.status; \
	} > $(ECO_BESIDE)/checks.log 2>&1 & \
	signoff run signoff/$(TOP)_eco1.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; wait; \
	$(call report_beside,$(ECO_BESIDE),equivalence checks); \
	exit $$status

# Four-lane derivative whinchat_sopt_l4
# Its sources are the release's with ECO 1's patches and its own lane patch, copied under build/. The release's
# make rules and stage scripts then run in the copy, whose flow settings are the level's own (l4/config.mk).
L4 := build/$(TOP)_l4
L4_BUILD := $(L4)/build/$(TOP)
L4_PATCHES := eco/rtl.patch eco/bench.patch l4/bench.patch l4/lanes.patch
L4_MAKE = $(MAKE) --no-print-directory -C $(L4) -f $(CURDIR)/Makefile
.PHONY: l4-sources l4-synth l4-outline l4-floorplan l4-place l4-cts l4-route l4-final l4-gds l4-views l4-views-readback
.PHONY: l4-own-checks l4-signoff l4-picture l4-ci-flow l4-check-floorplan l4-equivalence release-signoff

$(L4)/sources.sum: $(L4_PATCHES) $(ECO_SOURCES) l4/design.json l4/loop_latency.txt FORCE
	$(stamp)
$(L4)/design.json: $(L4)/sources.sum
	rm -rf $(L4)/rtl $(L4)/model $(L4)/tests $(L4)/cases $(L4)/flow $(L4)/runs $(L4)/design.json
	mkdir -p $(L4_BUILD) $(L4)/flow $(L4)/runs
	cp -r rtl model tests $(L4)/
	for patch in $(L4_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(L4) < $$patch || exit 1; \
	done
	for script in flow/*; do ln -sfn $(CURDIR)/$$script $(L4)/$$script; done
	ln -sfn $(CURDIR)/l4/config.mk $(L4)/flow/config.mk
	for link in constraints tools; do ln -sfn $(CURDIR)/$$link $(L4)/$$link; done
	cp l4/loop_latency.txt $(L4)/runs/loop_latency.txt
	cd $(L4) && python3 model/vectors.py --lanes 4 --out cases > vectors.log 2>&1 || { tail -5 vectors.log; exit 1; }
	tail -1 $(L4)/vectors.log
	sed 's|build/$(TOP)_l4/||g' l4/design.json > $@
l4-sources: $(L4)/design.json

# Stages of the derivative, run by the release's rules in the copy
l4-synth: $(L4)/design.json
	$(L4_MAKE) synth
	grep -E '^Chip area|cells$$' $(L4_BUILD)/synth.log | tail -3
l4-floorplan: l4-synth
	$(L4_MAKE) floorplan
l4-place: l4-floorplan
	$(L4_MAKE) place
l4-cts: l4-place
	$(L4_MAKE) cts
l4-route: l4-cts
	$(L4_MAKE) route
l4-final: l4-route
	$(L4_MAKE) final
l4-gds: l4-final
	$(L4_MAKE) gds
l4-views: l4-gds
	$(L4_MAKE) views
l4-ci-flow: l4-synth
	$(L4_MAKE) ci-flow
l4-check-floorplan: l4-ci-flow
	$(L4_MAKE) check-floorplan
l4-equivalence: l4-ci-flow
	$(L4_MAKE) equivalence

# Outline and regions printed from the derivative's synthesized netlist, as l4/config.mk holds them
l4-outline: l4-synth
	cd $(L4) && $(LAYOUT) $(CURDIR)/l4/outline.tcl > $(CURDIR)/$(L4_BUILD)/outline.log 2>&1 || { tail -5 $(CURDIR)/$(L4_BUILD)/outline.log; exit 1; }
	sed -n '/^Cell area/,$$p' $(L4_BUILD)/outline.log

# Views, their read-back and the project's own checks on the derivative's layout
l4-views-readback: l4-views
	$(L4_MAKE) views-readback-only
l4-own-checks: l4-gds
	L4=$(L4) LAYOUT="$(LAYOUT)" bash l4/own_checks.sh

# Pictures of the derivative's placed and routed layout
l4-picture: l4-gds
	for stage in place_detail final; do \
		QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(L4_BUILD)/$$stage.def PICTURE_WIDTH=600 PICTURE=$(L4_BUILD)/$$stage.png \
			openroad -no_splash -no_init -exit flow/picture.tcl > $(L4_BUILD)/picture.log 2>&1 || exit 1; \
	done
	magick $(L4_BUILD)/place_detail.png $(L4_BUILD)/final.png +append -colors 16 PNG8:doc/l4_layout.png
	ls -l doc/l4_layout.png

# Sign-off of the derivative, its own checks and the read-back of its views
L4_SIGNOFF_OUT ?= build/signoff_l4
# The sign-off and the own checks with the read-back run side by side.
L4_BESIDE := $(L4_BUILD)/beside
l4-signoff: l4-views
	@rm -rf $(L4_BESIDE) && mkdir -p $(L4_BESIDE)
	{ part=0; L4=$(L4) LAYOUT="$(LAYOUT)" bash l4/own_checks.sh || part=1; \
		$(L4_MAKE) views-readback-only || part=1; echo $$part > $(L4_BESIDE)/checks.status; \
	} > $(L4_BESIDE)/checks.log 2>&1 & \
	signoff run signoff/$(TOP)_l4.toml --out $(L4_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; wait; \
	$(call report_beside,$(L4_BESIDE),checks); \
	exit $$status

# Low-power four-lane block whinchat_sopt_l4lp
# Its sources are the derivative's with one more RTL patch, and its flow settings are the derivative's followed
# by its own (l4lp/config.mk), which switch on the power measures of the shared scripts.
L4LP := build/$(TOP)_l4lp
L4LP_BUILD := $(L4LP)/build/$(TOP)
L4LP_PATCHES := $(L4_PATCHES) l4lp/rtl.patch
L4LP_MAKE = $(MAKE) --no-print-directory -C $(L4LP) -f $(CURDIR)/Makefile
.PHONY: l4lp-sources l4lp-synth l4lp-floorplan l4lp-place l4lp-cts l4lp-route l4lp-final l4lp-gds l4lp-views
.PHONY: l4lp-views-readback l4lp-own-checks l4lp-signoff l4lp-picture l4lp-ci-flow l4lp-check-floorplan l4lp-equivalence

$(L4LP)/sources.sum: $(L4LP_PATCHES) $(ECO_SOURCES) l4/config.mk l4lp/config.mk l4lp/design.json l4/loop_latency.txt FORCE
	$(stamp)
$(L4LP)/design.json: $(L4LP)/sources.sum
	rm -rf $(L4LP)/rtl $(L4LP)/model $(L4LP)/tests $(L4LP)/cases $(L4LP)/flow $(L4LP)/runs $(L4LP)/design.json
	mkdir -p $(L4LP_BUILD) $(L4LP)/flow $(L4LP)/runs
	cp -r rtl model tests $(L4LP)/
	for patch in $(L4LP_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(L4LP) < $$patch || exit 1; \
	done
	for script in flow/*; do ln -sfn $(CURDIR)/$$script $(L4LP)/$$script; done
	rm $(L4LP)/flow/config.mk
	cat l4/config.mk l4lp/config.mk > $(L4LP)/flow/config.mk
	for link in constraints tools; do ln -sfn $(CURDIR)/$$link $(L4LP)/$$link; done
	cp l4/loop_latency.txt $(L4LP)/runs/loop_latency.txt
	cd $(L4LP) && python3 model/vectors.py --lanes 4 --out cases > vectors.log 2>&1 || { tail -5 vectors.log; exit 1; }
	tail -1 $(L4LP)/vectors.log
	sed 's|build/$(TOP)_l4lp/||g' l4lp/design.json > $@
l4lp-sources: $(L4LP)/design.json

# Stages of the level, run by the release's rules in the copy
l4lp-synth: $(L4LP)/design.json
	$(L4LP_MAKE) synth
	grep -E '^Chip area|cells$$' $(L4LP_BUILD)/synth.log | tail -3
l4lp-floorplan: l4lp-synth
	$(L4LP_MAKE) floorplan
l4lp-place: l4lp-floorplan
	$(L4LP_MAKE) place
l4lp-cts: l4lp-place
	$(L4LP_MAKE) cts
l4lp-route: l4lp-cts
	$(L4LP_MAKE) route
l4lp-final: l4lp-route
	$(L4LP_MAKE) final
l4lp-gds: l4lp-final
	$(L4LP_MAKE) gds
l4lp-views: l4lp-gds
	$(L4LP_MAKE) views
l4lp-ci-flow: l4lp-synth
	$(L4LP_MAKE) ci-flow
l4lp-check-floorplan: l4lp-ci-flow
	$(L4LP_MAKE) check-floorplan
l4lp-equivalence: l4lp-ci-flow
	$(L4LP_MAKE) equivalence

# Views, their read-back and the project's own checks on the level's layout
l4lp-views-readback: l4lp-views
	$(L4LP_MAKE) views-readback-only
l4lp-own-checks: l4lp-gds
	L4LP=$(L4LP) LAYOUT="$(LAYOUT)" bash l4lp/own_checks.sh

# Pictures of the level's placed and routed layout
l4lp-picture: l4lp-gds
	for stage in place_detail final; do \
		QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(L4LP_BUILD)/$$stage.def PICTURE_WIDTH=600 PICTURE=$(L4LP_BUILD)/$$stage.png \
			openroad -no_splash -no_init -exit flow/picture.tcl > $(L4LP_BUILD)/picture.log 2>&1 || exit 1; \
	done
	magick $(L4LP_BUILD)/place_detail.png $(L4LP_BUILD)/final.png +append -colors 16 PNG8:doc/l4lp_layout.png
	ls -l doc/l4lp_layout.png

# Sign-off of the level, its own checks and the read-back of its views, side by side
L4LP_SIGNOFF_OUT ?= build/signoff_l4lp
L4LP_BESIDE := $(L4LP_BUILD)/beside
l4lp-signoff: l4lp-views
	@rm -rf $(L4LP_BESIDE) && mkdir -p $(L4LP_BESIDE)
	{ part=0; L4LP=$(L4LP) LAYOUT="$(LAYOUT)" bash l4lp/own_checks.sh || part=1; \
		$(L4LP_MAKE) views-readback-only || part=1; echo $$part > $(L4LP_BESIDE)/checks.status; \
	} > $(L4LP_BESIDE)/checks.log 2>&1 & \
	signoff run signoff/$(TOP)_l4lp.toml --out $(L4LP_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; wait; \
	$(call report_beside,$(L4LP_BESIDE),checks); \
	exit $$status

# Four-lane block with spare cells whinchat_sopt_l4sp
# Its sources are the low-power block's, and its flow settings are the low-power block's followed by its own
# (l4sp/config.mk), which switch on the spare stage and the recovery stage's reserve.
L4SP := build/$(TOP)_l4sp
L4SP_BUILD := $(L4SP)/build/$(TOP)
L4SP_PATCHES := $(L4LP_PATCHES)
L4SP_MAKE = $(MAKE) --no-print-directory -C $(L4SP) -f $(CURDIR)/Makefile
.PHONY: l4sp-sources l4sp-synth l4sp-floorplan l4sp-place l4sp-cts l4sp-route l4sp-final l4sp-gds l4sp-views
.PHONY: l4sp-views-readback l4sp-own-checks l4sp-signoff l4sp-picture l4sp-ci-flow l4sp-check-floorplan l4sp-equivalence

$(L4SP)/sources.sum: $(L4SP_PATCHES) $(ECO_SOURCES) l4/config.mk l4lp/config.mk l4sp/config.mk l4sp/design.json l4/loop_latency.txt FORCE
	$(stamp)
$(L4SP)/design.json: $(L4SP)/sources.sum
	rm -rf $(L4SP)/rtl $(L4SP)/model $(L4SP)/tests $(L4SP)/cases $(L4SP)/flow $(L4SP)/runs $(L4SP)/design.json
	mkdir -p $(L4SP_BUILD) $(L4SP)/flow $(L4SP)/runs
	cp -r rtl model tests $(L4SP)/
	for patch in $(L4SP_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(L4SP) < $$patch || exit 1; \
	done
	for script in flow/*; do ln -sfn $(CURDIR)/$$script $(L4SP)/$$script; done
	rm $(L4SP)/flow/config.mk
	cat l4/config.mk l4lp/config.mk l4sp/config.mk > $(L4SP)/flow/config.mk
	for link in constraints tools; do ln -sfn $(CURDIR)/$$link $(L4SP)/$$link; done
	cp l4/loop_latency.txt $(L4SP)/runs/loop_latency.txt
	cd $(L4SP) && python3 model/vectors.py --lanes 4 --out cases > vectors.log 2>&1 || { tail -5 vectors.log; exit 1; }
	tail -1 $(L4SP)/vectors.log
	sed 's|build/$(TOP)_l4sp/||g' l4sp/design.json > $@
l4sp-sources: $(L4SP)/design.json

# Stages of the level, run by the release's rules in the copy
l4sp-synth: $(L4SP)/design.json
	$(L4SP_MAKE) synth
	grep -E '^Chip area|cells$$' $(L4SP_BUILD)/synth.log | tail -3
l4sp-floorplan: l4sp-synth
	$(L4SP_MAKE) floorplan
l4sp-place: l4sp-floorplan
	$(L4SP_MAKE) place
l4sp-cts: l4sp-place
	$(L4SP_MAKE) cts
l4sp-route: l4sp-cts
	$(L4SP_MAKE) route
l4sp-final: l4sp-route
	$(L4SP_MAKE) final
l4sp-gds: l4sp-final
	$(L4SP_MAKE) gds
l4sp-views: l4sp-gds
	$(L4SP_MAKE) views
l4sp-ci-flow: l4sp-synth
	$(L4SP_MAKE) ci-flow
l4sp-check-floorplan: l4sp-ci-flow
	$(L4SP_MAKE) check-floorplan
l4sp-equivalence: l4sp-ci-flow
	$(L4SP_MAKE) equivalence

# Views, their read-back and the project's own checks on the level's layout
l4sp-views-readback: l4sp-views
	$(L4SP_MAKE) views-readback-only
l4sp-own-checks: l4sp-gds
	L4SP=$(L4SP) LAYOUT="$(LAYOUT)" bash l4sp/own_checks.sh

# Pictures of the level's placed and routed layout, with each spare group circled on the routed one
l4sp-picture: l4sp-gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(L4SP_BUILD)/place_detail.def PICTURE_WIDTH=600 PICTURE=$(L4SP_BUILD)/place_detail.png \
		openroad -no_splash -no_init -exit flow/picture.tcl > $(L4SP_BUILD)/picture.log 2>&1 || { tail -5 $(L4SP_BUILD)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(L4SP_BUILD)/final.def PICTURE_WIDTH=600 PICTURE=$(L4SP_BUILD)/final.png \
		PICTURE_MARK='spare_g*_and2' openroad -no_splash -no_init -exit eco/picture.tcl > $(L4SP_BUILD)/picture.log 2>&1 \
		|| { tail -5 $(L4SP_BUILD)/picture.log; exit 1; }
	magick $(L4SP_BUILD)/final.png -fill none -stroke white -strokewidth 2 \
		-draw "$$(awk '{ printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 5, $$2 }' $(L4SP_BUILD)/final.png.marks)" $(L4SP_BUILD)/final_marked.png
	magick $(L4SP_BUILD)/place_detail.png $(L4SP_BUILD)/final_marked.png +append -colors 16 PNG8:doc/l4sp_layout.png
	ls -l doc/l4sp_layout.png

# Sign-off of the level, its own checks and the read-back of its views, side by side
L4SP_SIGNOFF_OUT ?= build/signoff_l4sp
L4SP_BESIDE := $(L4SP_BUILD)/beside
l4sp-signoff: l4sp-views
	@rm -rf $(L4SP_BESIDE) && mkdir -p $(L4SP_BESIDE)
	{ part=0; L4SP=$(L4SP) LAYOUT="$(LAYOUT)" bash l4sp/own_checks.sh || part=1; \
		$(L4SP_MAKE) views-readback-only || part=1; echo $$part > $(L4SP_BESIDE)/checks.status; \
	} > $(L4SP_BESIDE)/checks.log 2>&1 & \
	signoff run signoff/$(TOP)_l4sp.toml --out $(L4SP_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; wait; \
	$(call report_beside,$(L4SP_BESIDE),checks); \
	exit $$status

# Release 2.3 whinchat_sopt_eco2: release 2.2's design with limit drop and the handshake mend
# The patches in eco2/ are applied to a copy of release 2.2's sources, and the level is laid out by release 2.2's
# flow settings in its copy, spares and reserve included. The metal-only edit of release 2.2's layout that the
# level used before is kept in eco2/metal_only/, outside the build.
ECO2 := build/$(TOP)_eco2
ECO2_BUILD := $(ECO2)/build/$(TOP)
ECO2_PATCHES := $(L4SP_PATCHES) eco2/rtl.patch eco2/bench.patch eco2/handshake.patch
ECO2_MAKE = $(MAKE) --no-print-directory -C $(ECO2) -f $(CURDIR)/Makefile
.PHONY: eco2-sources eco2-synth eco2-floorplan eco2-place eco2-cts eco2-route eco2-final eco2-gds eco2-views
.PHONY: eco2-views-readback eco2-own-checks eco2-reserve eco2-signoff eco2-picture eco2-ci-flow eco2-check-floorplan
.PHONY: eco2-equivalence eco2-pins

$(ECO2)/sources.sum: $(ECO2_PATCHES) $(ECO_SOURCES) l4/config.mk l4lp/config.mk l4sp/config.mk eco2/config.mk eco2/pins.txt \
		eco2/design.json l4/loop_latency.txt FORCE
	$(stamp)
$(ECO2)/design.json: $(ECO2)/sources.sum
	rm -rf $(ECO2)/rtl $(ECO2)/model $(ECO2)/tests $(ECO2)/cases $(ECO2)/flow $(ECO2)/runs $(ECO2)/design.json
	mkdir -p $(ECO2_BUILD) $(ECO2)/flow $(ECO2)/runs
	cp -r rtl model tests $(ECO2)/
	for patch in $(ECO2_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO2) < $$patch || exit 1; \
	done
	for script in flow/*; do ln -sfn $(CURDIR)/$$script $(ECO2)/$$script; done
	rm $(ECO2)/flow/config.mk
	cat l4/config.mk l4lp/config.mk l4sp/config.mk eco2/config.mk > $(ECO2)/flow/config.mk
	for link in constraints tools; do ln -sfn $(CURDIR)/$$link $(ECO2)/$$link; done
	cp l4/loop_latency.txt $(ECO2)/runs/loop_latency.txt
	cp eco2/pins.txt $(ECO2)/runs/pins.txt
	cd $(ECO2) && python3 model/vectors.py --lanes 4 --out cases > vectors.log 2>&1 || { tail -5 vectors.log; exit 1; }
	tail -1 $(ECO2)/vectors.log
	sed 's|build/$(TOP)_eco2/||g' eco2/design.json > $@
eco2-sources: $(ECO2)/design.json

# Pins of release 2.2, which the level's floorplan places as they are
# The list is committed, and this target writes it again from release 2.2's final layout.
eco2-pins: l4sp-gds
	python3 eco2/release_pins.py $(L4SP_BUILD)/final.def > eco2/pins.txt

# Stages of the level, run by the release's rules in the copy
eco2-synth: $(ECO2)/design.json
	$(ECO2_MAKE) synth
	grep -E '^Chip area|cells$$' $(ECO2_BUILD)/synth.log | tail -3
eco2-floorplan: eco2-synth
	$(ECO2_MAKE) floorplan
eco2-place: eco2-floorplan
	$(ECO2_MAKE) place
eco2-cts: eco2-place
	$(ECO2_MAKE) cts
eco2-route: eco2-cts
	$(ECO2_MAKE) route
eco2-final: eco2-route
	$(ECO2_MAKE) final
eco2-gds: eco2-final
	$(ECO2_MAKE) gds
eco2-views: eco2-gds
	$(ECO2_MAKE) views
eco2-ci-flow: eco2-synth
	$(ECO2_MAKE) ci-flow
eco2-check-floorplan: eco2-ci-flow
	$(ECO2_MAKE) check-floorplan
eco2-equivalence: eco2-ci-flow
	$(ECO2_MAKE) equivalence

# Views, their read-back and the project's own checks on the level's layout
# The reserve count reads release 2.2's final layout beside the level's, so release 2.2 is built first.
eco2-views-readback: eco2-views
	$(ECO2_MAKE) views-readback-only
ECO2_OWN_CHECKS = ECO2=$(ECO2) L4SP=$(L4SP) LAYOUT="$(LAYOUT)" bash eco2/own_checks.sh
eco2-own-checks: eco2-gds l4sp-gds
	$(ECO2_OWN_CHECKS)

# Endpoints below the reserve on release 2.2's layout and on release 2.3's, by the same timer and extraction
eco2-reserve: eco2-gds l4sp-gds
	for layout in $(L4SP_BUILD) $(ECO2_BUILD); do \
		echo "== $$layout"; \
		(cd $(L4SP) && RESERVE_ODB=$(CURDIR)/$$layout/final.odb RESERVE_OUT=$(CURDIR)/$(ECO2_BUILD)/reserve_$$(basename $$(dirname $$(dirname $$layout))).txt \
			$(LAYOUT) $(CURDIR)/eco2/reserve_count.tcl) > $(ECO2_BUILD)/reserve.log 2>&1 || { tail -5 $(ECO2_BUILD)/reserve.log; exit 1; }; \
		grep -E '^(Reserve|Worst)' $(ECO2_BUILD)/reserve.log; \
	done

# Pictures of the level's placed and routed layout, with each spare group circled on the routed one
eco2-picture: eco2-gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_BUILD)/place_detail.def PICTURE_WIDTH=600 PICTURE=$(ECO2_BUILD)/place_detail.png \
		openroad -no_splash -no_init -exit flow/picture.tcl > $(ECO2_BUILD)/picture.log 2>&1 || { tail -5 $(ECO2_BUILD)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_BUILD)/final.def PICTURE_WIDTH=600 PICTURE=$(ECO2_BUILD)/final.png \
		PICTURE_MARK='spare_g*_and2' openroad -no_splash -no_init -exit eco/picture.tcl > $(ECO2_BUILD)/picture.log 2>&1 \
		|| { tail -5 $(ECO2_BUILD)/picture.log; exit 1; }
	magick $(ECO2_BUILD)/final.png -fill none -stroke white -strokewidth 2 \
		-draw "$$(awk '{ printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 5, $$2 }' $(ECO2_BUILD)/final.png.marks)" $(ECO2_BUILD)/final_marked.png
	magick $(ECO2_BUILD)/place_detail.png $(ECO2_BUILD)/final_marked.png +append -colors 16 PNG8:doc/eco2_layout.png
	ls -l doc/eco2_layout.png

# Sign-off of the level, its own checks and the read-back of its views, side by side
# The side job runs without its make prerequisites, which this rule has built, because two makes that confirm
# release 2.2's stages at once would race on its stamps.
ECO2_SIGNOFF_OUT ?= build/signoff_eco2
ECO2_BESIDE := $(ECO2_BUILD)/beside
eco2-signoff: eco2-views l4sp-gds
	@rm -rf $(ECO2_BESIDE) && mkdir -p $(ECO2_BESIDE)
	{ part=0; $(ECO2_OWN_CHECKS) || part=1; \
		$(ECO2_MAKE) views-readback-only || part=1; echo $$part > $(ECO2_BESIDE)/checks.status; \
	} > $(ECO2_BESIDE)/checks.log 2>&1 & \
	signoff run signoff/$(TOP)_eco2.toml --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; wait; \
	$(call report_beside,$(ECO2_BESIDE),checks); \
	exit $$status

# Sign-off of the whole block, the project's own checks and the read-back of the views
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_OUT ?= build/signoff_full
SIGNOFF_ARGS ?=
OWN_CHECKS ?= $(if $(wildcard tests/own/run_all.sh),tests/own/run_all.sh,$(sort $(wildcard tests/own/*.sh)))
own-checks:
	@test -n "$(OWN_CHECKS)" || { echo "no project checks under tests/own"; exit 1; }
	@status=0; for check in $(OWN_CHECKS); do echo "=== $$check"; OWN_BUILD=$(CURDIR)/$(BUILD)/own bash $$check || status=1; done; exit $$status

# Renew the committed loop latency record from the last own checks, after a change that moves the figure
loop-latency-record:
	test -s $(BUILD)/own/loop_latency.txt
	cp $(BUILD)/own/loop_latency.txt runs/loop_latency.txt
	cat runs/loop_latency.txt
# The sign-off and the own checks with the read-back run side by side.
BESIDE := $(BUILD)/beside
release-signoff: $(BUILD)/final.gds $(VIEWS)/$(TOP).lef $(BUILD)/cts.odb
	@rm -rf $(BESIDE) && mkdir -p $(BESIDE)
	{ part=0; $(MAKE) --no-print-directory own-checks || part=1; \
		$(MAKE) --no-print-directory views-readback-only || part=1; echo $$part > $(BESIDE)/checks.status; \
	} > $(BESIDE)/checks.log 2>&1 & \
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; wait; \
	$(call report_beside,$(BESIDE),checks); \
	exit $$status

# Every level, at most two side by side
# A flat level's flow and sign-off can take close to 20 GB, so two at once fit the machine and three don't.
# ECO 1 starts from release 1.0's layout and follows it, and release 2.3 follows release 2.2, whose layout its
# reserve count reads. Each level's wall time is printed with its result, and the machine's memory in use is
# sampled every 10 s for the peak.
SIGNOFF_LEVELS := l4sp eco2 l4lp release l4 eco
.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff:
	@mkdir -p $(BUILD)
	@while sleep 10; do awk '/^MemTotal/ { total = $$2 } /^MemAvailable/ { free = $$2 } END { printf "%d\n", (total - free) / 1024 }' \
		/proc/meminfo; done > $(BUILD)/signoff_memory.log & sampler=$$!; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=recurse $(addprefix signoff-,$(SIGNOFF_LEVELS)); status=$$?; \
	kill $$sampler; \
	echo "peak memory in use: $$(sort -n $(BUILD)/signoff_memory.log | tail -1) MB of $$(awk '/^MemTotal/ { printf "%d", $$2 / 1024 }' /proc/meminfo) MB"; \
	exit $$status
signoff-eco: signoff-release
signoff-eco2: signoff-l4sp
$(addprefix signoff-,$(SIGNOFF_LEVELS)):
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 1 $(patsubst signoff-%,%-signoff,$@); result=$$?; \
	echo "=== $(patsubst signoff-%,%-signoff,$@): exit $$result after $$(( $$(date +%s) - start )) s"; \
	exit $$result

# Flow of the continuous integration, through global placement and stitching
# The design check must also fail on a flop whose clock pin is taken off in memory.
ci-flow: $(BUILD)/$(PLACED).odb
	$(LAYOUT) flow/check_design.tcl > $(BUILD)/check_design.log 2>&1; status=$$?; cat $(BUILD)/check_design.log | grep -v '^read '; test $$status -eq 0
	! $(UNMATCHED) $(BUILD)/place_global.log $(BUILD)/check_design.log
	DESIGN_CASE=tests/cases/clock_unclocked_flop.tcl $(LAYOUT) flow/check_design.tcl > $(BUILD)/check_design_case.log 2>&1 \
		&& { echo "the design check passed a flop without a clock"; exit 1; }; \
	grep -E '^FAIL|^Design checks' $(BUILD)/check_design_case.log; grep -q '^Design checks: [0-9]* failed' $(BUILD)/check_design_case.log

# Floorplan and scan targets
# The check must also fail on each bad case kept under tests/cases.
check-floorplan: $(BUILD)/scan_stitch.odb
	$(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; status=$$?; grep -E '^(pass|FAIL)|^utilization|^region|Floorplan check' $(BUILD)/check_floorplan.log; test $$status -eq 0
	for case in tests/cases/floorplan_*.tcl; do \
		FLOORPLAN_CASE=$$case $(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1 && { echo "$$case was not caught"; exit 1; }; \
		grep -E '^FAIL|Floorplan check' $(BUILD)/check_floorplan_case.log; echo "$$case caught"; \
	done

# Benches at four and five lanes against the model's sets, written at run time
# The sign-off configuration stays at three lanes, so these runs stand apart from it.
.PHONY: lanes
LANES_BUILD ?= build/lanes
lanes:
	LANES_BUILD=$(LANES_BUILD) bash tests/lanes/run_lanes.sh
