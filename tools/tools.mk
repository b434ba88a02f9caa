# Tool commands of the flow

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads 8 -exit

# Simulator of the project's own checks, from X in four states, with the cells' timing checks off
export SIMULATOR = poppy sim -nospecify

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

equivalence: $(BUILD)/scan_stitch.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) -I rtl $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL)
	cp -r $(BUILD)/stages $(EQ_DIR)/in/stages
	EQ_OUT=$(EQ_DIR)/in/net.v $(LAYOUT) tools/strip_scan_out.tcl > $(EQ_DIR)/strip.log 2>&1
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
# The ECO's reference netlist is the release's synthesized netlist with the edit, so the hints come from
# the release's synthesis. The ECO's own synthesis of the patched RTL is proved with its own hints, which
# shows that the patched RTL maps to the registers that the reference netlist holds.
ECO_EQ_ROOT = $(realpath build)/$(TOP)_eco1
define eco_equivalence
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
		"liberty_files: [$(subst $(space),$(comma)$(space),$(EQ_LIBS))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [core_clk, ring_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: 8" \
		"budget_wall_s: 1200" > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; \
		echo "equivalence exit $$status"; test $$status -eq 0
endef
eco-equivalence: $(ECO_BUILD)/synth_patched.v
	$(call eco_equivalence,$(ECO_EQ_ROOT)/equivalence,$(ECO_BUILD)/synth_patched.v,$(BUILD)/stages)
eco-synthesis-equivalence: $(ECO_BUILD)/synth.v
	$(call eco_equivalence,$(ECO_EQ_ROOT)/synthesis_equivalence,$(ECO_BUILD)/synth.v,$(ECO_BUILD)/stages)
