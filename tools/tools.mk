# Tool commands of the flow

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads 8 -exit

# Simulator of the project's own checks, from X in four states, with the cells' timing checks off
export SIMULATOR = poppy sim -nospecify

# The synthesis log's line with its cells, registers, area and estimated slack
SYNTH_FIGURES = grep -E 'FLOW-040'

# Messages that mean a constraint matched nothing
UNMATCHED = grep -E 'STA-0(366|349|350|351|352|353)|not found' 

# Equivalence of the stitched netlist with the RTL
# eqcheck refuses a path through a link, so it runs in the real build folder with its inputs one level below.
EQ_DIR = $(realpath build)/$(TOP)/equivalence
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_LVT_SS_* $(KIT_LIB)/asap7sc7p5t_$(group)_SLVT_SS_*)) \
	$(wildcard $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_* $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_SS_*) \
	$(KIT_LIB)/fakeregfile_128x64.lib
comma = ,
empty =
space = $(empty) $(empty)

equivalence: $(BUILD)/$(PLACED).odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) -I rtl $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL)
	cp -r $(BUILD)/stages $(EQ_DIR)/in/stages
	EQ_STAGE=$(PLACED) EQ_OUT=$(EQ_DIR)/in/net.v $(LAYOUT) tools/strip_scan_out.tcl > $(EQ_DIR)/strip.log 2>&1
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(EQ_LIBS))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [core_clk, ring_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: 8" \
		"budget_wall_s: 1200" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -20 eqcheck.log; \
		echo "equivalence exit $$status"; test $$status -eq 0

# Equivalence of ECO 1 with the patched RTL
# The ECO's reference netlist is the release's netlist with the flag's gates, and its tracker products are
# built otherwise than a fresh synthesis of the patched RTL builds them. make eco-equivalence proves it in a
# chain through a synthesis that follows the choices of the release's run. make eco-equivalence-words is a
# second chain, through the patched RTL's word-level reference, whose registers bear the netlist's names and
# which the checker pairs register by register. Neither chain's last job has an answer yet. make
# eco-equivalence-composed proves it through the release's own proof and the guided netlist, and it is the one
# in make signoff.
# ECO_EQ_NETLIST, ECO_EQ_DIR and ECO_EQ_WORDS_DIR take another netlist and folders, for a bad case.
ECO_EQ_ROOT = $(realpath build)/$(TOP)_eco1
ECO_EQ_DIR ?= $(ECO_EQ_ROOT)/equivalence
ECO_EQ_NETLIST ?= $(ECO_BUILD)/synth_patched.v
ECO_EQ_THREADS = 4
GUIDED_SYNTHESIS = gatesyn tools/synth_guided.tcl
WORDS_SYNTHESIS = gatesyn tools/synth_words.tcl
ECO_EQ_WORDS_DIR ?= $(ECO_EQ_ROOT)/equivalence_words
EQ_LIBRARY_LIST = [$(subst $(space),$(comma)$(space),$(EQ_LIBS))]

# Run the job file in a folder and pass only exit 0
define eqcheck_job
	cd $(1) || exit 1; start=$$(date +%s); eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -h 'Verdict' eqcheck.log | cut -c 1-400; \
		grep -hoE '"compare_points_(comparable|compared)": *[0-9]+' eqcheck_report.json || echo "no compare points in the report"; \
		echo "$(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s"; test $$status -eq 0
endef

# Write a job of the patched RTL against a netlist, with the stages of its synthesis
# Arguments: folder, netlist, stages
define eco_equivalence_job
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(TOP) -I $(ECO)/rtl $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(1)/in/ref.v $(ECO_RTL)
	cp -r $(3) $(1)/in/stages
	EQ_NETLIST=$(2) EQ_OUT=$(1)/in/net.v $(LAYOUT) tools/strip_scan_out.tcl > $(1)/strip.log 2>&1
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: $(EQ_LIBRARY_LIST)" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [core_clk, ring_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(ECO_EQ_THREADS)" \
		"budget_wall_s: 1200" > $(1)/job.yaml
endef

# Prove the patched RTL against a netlist with the stages of its synthesis
define eco_equivalence
	$(call eco_equivalence_job,$(1),$(2),$(3))
	$(call eqcheck_job,$(1))
endef

# Prove two netlists equal, register by register
# The budget is twice the RTL job's because the two sides map the tracker's products differently.
define eco_netlist_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	printf '%s\n' \
		"input_paths: ['in/golden.v', 'in/candidate.v']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: $(EQ_LIBRARY_LIST)" \
		"mode: strict" \
		"clock: [core_clk, ring_clk]" \
		"threads: $(ECO_EQ_THREADS)" \
		"budget_wall_s: 2400" > $(1)/job.yaml
	$(call eqcheck_job,$(1))
endef

# Synthesize once into a folder and print the time
# Arguments: folder, environment, RTL files, and the synthesis command (the guided one by default)
define guided_synthesis
	mkdir -p $(1)
	start=$$(date +%s); $(2) $(or $(4),$(GUIDED_SYNTHESIS)) $(1) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
		grep -hE '\[FLOW-0(40|63)\]' $(1)/synth.log | cut -c 1-160; \
		echo "$(notdir $(1)): synthesis after $$(( $$(date +%s) - start )) s"
endef

# Prove a word-level reference against a netlist whose clock gates are the RTL's boxes, register by register
# Arguments: folder, reference, netlist, and the stages of the netlist's synthesis as hints, if it has any that
# hold the same boxes
define eco_words_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	cp $(ECO_EQ_WORDS_DIR)/words/ref.v.boxes $(1)/in/boxes.v
	$(if $(4),cp -r $(4) $(1)/in/stages)
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/golden.v']" \
		"  - ['in/candidate.v', 'in/boxes.v']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: $(EQ_LIBRARY_LIST)" \
		"mode: strict" \
		"coarse_cells: words" \
		"clock: [core_clk, ring_clk]" \
		"control_rule: off" \
		$(if $(4),"hints: ['in/stages']") \
		"threads: $(ECO_EQ_THREADS)" \
		"budget_wall_s: 1800" > $(1)/job.yaml
	$(call eqcheck_job,$(1))
endef

eco-equivalence-words: $(ECO_BUILD)/synth_patched.v $(ECO_EQ_NETLIST)
	rm -rf $(ECO_EQ_WORDS_DIR) && mkdir -p $(ECO_EQ_WORDS_DIR)
	@echo "chain 1 of 4: the patched RTL synthesized with its clock gates as boxes, with its word-level reference"
	$(call guided_synthesis,$(ECO_EQ_WORDS_DIR)/words,,$(ECO_RTL),$(WORDS_SYNTHESIS))
	gatesyn ref --top $(TOP) -I $(ECO)/rtl $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox clock_gate \
		-o $(ECO_EQ_WORDS_DIR)/words/ref.v $(ECO_RTL)
	@echo "chain 2 of 4: the patched RTL against that synthesis's netlist, with its stages"
	rm -rf $(ECO_EQ_WORDS_DIR)/rtl_words && mkdir -p $(ECO_EQ_WORDS_DIR)/rtl_words/in
	cp $(ECO_EQ_WORDS_DIR)/words/ref.v $(ECO_EQ_WORDS_DIR)/words/ref.v.boxes $(ECO_EQ_WORDS_DIR)/rtl_words/in/
	cp $(ECO_EQ_WORDS_DIR)/words/synth.v $(ECO_EQ_WORDS_DIR)/rtl_words/in/net.v
	cp -r $(ECO_EQ_WORDS_DIR)/words/stages $(ECO_EQ_WORDS_DIR)/rtl_words/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: $(EQ_LIBRARY_LIST)" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [core_clk, ring_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(ECO_EQ_THREADS)" \
		"budget_wall_s: 1200" > $(ECO_EQ_WORDS_DIR)/rtl_words/job.yaml
	$(call eqcheck_job,$(ECO_EQ_WORDS_DIR)/rtl_words)
	@echo "chain 3 of 4: the word-level reference against the same netlist, register by register"
	$(call eco_words_equivalence,$(ECO_EQ_WORDS_DIR)/words_netlist,$(ECO_EQ_WORDS_DIR)/words/words.v,$(ECO_EQ_WORDS_DIR)/words/synth.v,$(ECO_EQ_WORDS_DIR)/words/stages)
	@echo "chain 4 of 4: the word-level reference against $(notdir $(ECO_EQ_NETLIST)), register by register"
	@echo "(no hints: the release's stages hold clock gate cells where both sides hold boxes, and the checker reads none of them)"
	python3 tools/box_clock_gates.py $(ECO_EQ_NETLIST) $(ECO_EQ_WORDS_DIR)/words/words.v $(ECO_EQ_WORDS_DIR)/reference_boxed.v
	$(call eco_words_equivalence,$(ECO_EQ_WORDS_DIR)/words_reference,$(ECO_EQ_WORDS_DIR)/words/words.v,$(ECO_EQ_WORDS_DIR)/reference_boxed.v,)
	@echo "chain passed: $(ECO_EQ_NETLIST) equals the patched RTL"
eco-equivalence: $(ECO_BUILD)/synth_patched.v $(ECO_EQ_NETLIST)
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)
	@echo "chain 1 of 4: the release's synthesis again, with its choices"
	$(call guided_synthesis,$(ECO_EQ_DIR)/release,,$(RTL))
	cmp $(ECO_EQ_DIR)/release/synth.v $(BUILD)/synth.v || { echo "the run does not give the release's netlist"; exit 1; }
	@echo "chain 2 of 4: the patched RTL synthesized as the release's choices tell"
	$(call guided_synthesis,$(ECO_EQ_DIR)/guided,SYNTH_LIKE=$(ECO_EQ_DIR)/release/choices.txt,$(ECO_RTL))
	@echo "chain 3 of 4: the patched RTL against the guided netlist"
	$(call eco_equivalence,$(ECO_EQ_DIR)/rtl_guided,$(ECO_EQ_DIR)/guided/synth.v,$(ECO_EQ_DIR)/guided/stages)
	@echo "chain 4 of 4: the guided netlist against $(notdir $(ECO_EQ_NETLIST))"
	$(call eco_netlist_equivalence,$(ECO_EQ_DIR)/guided_reference,$(ECO_EQ_DIR)/guided/synth.v,$(ECO_EQ_NETLIST))
	@echo "chain passed: $(ECO_EQ_NETLIST) equals the patched RTL"
eco-synthesis-equivalence: $(ECO_BUILD)/synth.v
	$(call eco_equivalence,$(ECO_EQ_ROOT)/synthesis_equivalence,$(ECO_BUILD)/synth.v,$(ECO_BUILD)/stages)

# Equivalence of ECO 1 by composition
# The reference netlist is proved against the patched RTL through the release: the release RTL against its
# netlist, that netlist against the reference (strict, each point named), the two RTLs against each other at word
# level, and then, through the guided netlist of make eco-equivalence, the patched RTL against that netlist and
# that netlist against the reference (strict, each point named). The last job may leave points open only where
# the edit and the patch changed nothing, which the second and third show and the first proves.
# eqcheck refuses a candidate in word cells, so Yosys compares the two RTL references, each flip-flop cut into
# an input for its output and outputs for its data and clock.
# ECO_EQ_NETLIST and ECO_EQ_COMPOSED_DIR take another netlist and folder, for a bad case.
ECO_EQ_COMPOSED_DIR ?= $(ECO_EQ_ROOT)/equivalence_composed
ECO_EQ_COMPOSED_BUDGET = 1200
ECO_EQ_POINTS_LISTED = 20000
RTL_BOX_LIBS = $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_LIB)/fakeregfile_128x64.lib \
	$(KIT_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
.PHONY: eco-equivalence-composed

# Run a job file in a folder and print its verdict and time, whatever its exit
# The composing script judges each job by its report, so a job that ends without an answer does not stop make.
define eqcheck_timed
	cd $(1) || exit 1; start=$$(date +%s); eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -h 'Verdict' eqcheck.log | cut -c 1-300; \
		echo "$(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# Write a job of an RTL reference against a netlist, with the release's stages as hints
# Arguments: folder, reference, netlist
define composed_rtl_job
	mkdir -p $(1)/in
	cp $(ECO_EQ_COMPOSED_DIR)/in/$(2) $(1)/in/ref.v
	cp $(ECO_EQ_COMPOSED_DIR)/in/$(2).boxes $(1)/in/ref.v.boxes
	cp $(ECO_EQ_COMPOSED_DIR)/in/$(3) $(1)/in/net.v
	cp -r $(BUILD)/stages $(1)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: $(EQ_LIBRARY_LIST)" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [core_clk, ring_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(ECO_EQ_THREADS)" \
		"budget_wall_s: $(ECO_EQ_COMPOSED_BUDGET)" > $(1)/job.yaml
endef

# Write a job of two netlists, register by register, that names every point which differs or stays open
# Arguments: folder, golden, candidate, budget
define composed_points_job
	mkdir -p $(1)/in
	cp $(ECO_EQ_COMPOSED_DIR)/in/$(2) $(1)/in/golden.v
	cp $(ECO_EQ_COMPOSED_DIR)/in/$(3) $(1)/in/candidate.v
	printf '%s\n' \
		"input_paths: ['in/golden.v', 'in/candidate.v']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: $(EQ_LIBRARY_LIST)" \
		"mode: strict" \
		"clock: [core_clk, ring_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"search: points" \
		"max_reported_differences: $(ECO_EQ_POINTS_LISTED)" \
		"threads: $(ECO_EQ_THREADS)" \
		"budget_wall_s: $(4)" > $(1)/job.yaml
endef

COMPOSE = python3 tools/compose_points.py --netlist $(ECO_EQ_COMPOSED_DIR)/in/reference_net.v \
	--release $(ECO_EQ_COMPOSED_DIR)/release/eqcheck_report.json --edit $(ECO_EQ_COMPOSED_DIR)/edit/eqcheck_report.json \
	--added $(ECO_EQ_COMPOSED_DIR)/in/release_padded.v.added --patch $(ECO_EQ_COMPOSED_DIR)/patch

# The release's and the reference netlist are read as they stand, and only the guided netlist is built here.
eco-equivalence-composed:
	for file in $(BUILD)/synth.v $(ECO_EQ_NETLIST) $(BUILD)/stages/ladder.txt; do \
		test -s $$file || { echo "missing $$file"; exit 1; }; \
	done
	rm -rf $(ECO_EQ_COMPOSED_DIR) && mkdir -p $(ECO_EQ_COMPOSED_DIR)/in
	@echo "inputs: both RTL references and both netlists without scan_out, and the release netlist with the new registers"
	gatesyn ref --top $(TOP) -I rtl $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(ECO_EQ_COMPOSED_DIR)/in/release_ref.v $(RTL) > $(ECO_EQ_COMPOSED_DIR)/ref.log 2>&1
	gatesyn ref --top $(TOP) -I $(ECO)/rtl $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(ECO_EQ_COMPOSED_DIR)/in/patched_ref.v $(ECO_RTL) >> $(ECO_EQ_COMPOSED_DIR)/ref.log 2>&1
	EQ_NETLIST=$(BUILD)/synth.v EQ_OUT=$(ECO_EQ_COMPOSED_DIR)/in/release_net.v $(LAYOUT) tools/strip_scan_out.tcl \
		> $(ECO_EQ_COMPOSED_DIR)/strip.log 2>&1
	EQ_NETLIST=$(ECO_EQ_NETLIST) EQ_OUT=$(ECO_EQ_COMPOSED_DIR)/in/reference_net.v $(LAYOUT) tools/strip_scan_out.tcl \
		>> $(ECO_EQ_COMPOSED_DIR)/strip.log 2>&1
	python3 tools/pad_registers.py $(ECO_EQ_COMPOSED_DIR)/in/release_net.v $(ECO_EQ_COMPOSED_DIR)/in/reference_net.v \
		$(ECO_EQ_COMPOSED_DIR)/in/release_padded.v
	@echo "step 1 of 4: the release RTL against the release netlist, with its stages"
	$(call composed_rtl_job,$(ECO_EQ_COMPOSED_DIR)/release,release_ref.v,release_net.v)
	$(call eqcheck_timed,$(ECO_EQ_COMPOSED_DIR)/release)
	@echo "step 2 of 4: the release netlist against $(notdir $(ECO_EQ_NETLIST)), register by register, each point named"
	$(call composed_points_job,$(ECO_EQ_COMPOSED_DIR)/edit,release_padded.v,reference_net.v,600)
	$(call eqcheck_timed,$(ECO_EQ_COMPOSED_DIR)/edit)
	@echo "step 3 of 4: the release RTL against the patched RTL at word level, each output named"
	start=$$(date +%s); python3 tools/rtl_difference.py $(ECO_EQ_COMPOSED_DIR)/in/release_ref.v \
		$(ECO_EQ_COMPOSED_DIR)/in/patched_ref.v $(ECO_EQ_COMPOSED_DIR)/patch $(RTL_BOX_LIBS) || exit 1; \
		grep -h 'proven and' $(ECO_EQ_COMPOSED_DIR)/patch/equiv_status.txt; echo "patch: after $$(( $$(date +%s) - start )) s"
	$(COMPOSE)
	@echo "step 4 of 4: the release's synthesis again with its choices, and the patched RTL synthesized as they tell"
	$(call guided_synthesis,$(ECO_EQ_COMPOSED_DIR)/release_synthesis,,$(RTL))
	cmp $(ECO_EQ_COMPOSED_DIR)/release_synthesis/synth.v $(BUILD)/synth.v || { echo "the run does not give the release's netlist"; exit 1; }
	$(call guided_synthesis,$(ECO_EQ_COMPOSED_DIR)/guided,SYNTH_LIKE=$(ECO_EQ_COMPOSED_DIR)/release_synthesis/choices.txt,$(ECO_RTL))
	@echo "step 4a: the patched RTL against the guided netlist, with the guided synthesis's stages"
	$(call eco_equivalence_job,$(ECO_EQ_COMPOSED_DIR)/rtl_guided,$(ECO_EQ_COMPOSED_DIR)/guided/synth.v,$(ECO_EQ_COMPOSED_DIR)/guided/stages)
	cp $(ECO_EQ_COMPOSED_DIR)/rtl_guided/in/net.v $(ECO_EQ_COMPOSED_DIR)/in/guided_net.v
	$(call eqcheck_timed,$(ECO_EQ_COMPOSED_DIR)/rtl_guided)
	@echo "step 4b: the guided netlist against $(notdir $(ECO_EQ_NETLIST)), register by register, each point named"
	$(call composed_points_job,$(ECO_EQ_COMPOSED_DIR)/guided_reference,guided_net.v,reference_net.v,3600)
	$(call eqcheck_timed,$(ECO_EQ_COMPOSED_DIR)/guided_reference)
	$(COMPOSE) --guided-rtl $(ECO_EQ_COMPOSED_DIR)/rtl_guided/eqcheck_report.json \
		--guided $(ECO_EQ_COMPOSED_DIR)/guided_reference/eqcheck_report.json --guided-netlist $(ECO_EQ_COMPOSED_DIR)/in/guided_net.v
