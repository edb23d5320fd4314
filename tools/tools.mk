GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# SYNTHESIS
# $(call synthesize,OUTPUT_FOLDER,TAPS,SOURCES) writes OUTPUT_FOLDER/woad_sfb.v and the stages for
# the equivalence check.
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3)

# LAYOUT
# $(call layout,SCRIPT) runs one stage's script, which reads FLOW_BUILD from the environment.
# The hook file replaces the flow's procedures where the router's own options serve better.
export FLOW_HOOKS := tools/hooks.tcl
layout = $(LAYPNR) -exit $(1)

# Lines of a layout log that show a constraint naming nothing that exists.
constraint_faults = grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)

# EQUIVALENCE
# $(call prove_equal,FOLDER,TOP,RTL,STAGES,TAPS) proves FOLDER/in/net.v equal to the RTL at the
# level's tap count, with the scan enable held low and both clocks listed. The checker refuses
# paths through links and inputs in its working folder, so FOLDER is a real path and the inputs
# lie in FOLDER/in.
EQUIVALENCE_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
define prove_equal
	$(GATESYN) ref --top $(2) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) -I rtl -D SFB_TAPS=$(5) $(addprefix -D ,$(SFB_DEFINES)) -o $(1)/in/ref.v $(3) \
	    > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
	rm -rf $(1)/in/stages
	cp -r $(4) $(1)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(2)'" "verilog_design2_top: '$(2)'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk', 'ring_clk']" "control_rule: off" \
	    "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: 1800" > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -5 eqcheck.log; exit 1)
	grep -o 'Verdict: [A-Z]*' $(1)/eqcheck.log
endef
comma := ,
