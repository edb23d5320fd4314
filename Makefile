DESIGN := sfb
TOP := woad_sfb
TAPS ?= 6
BUILD ?= build/$(DESIGN)
HASH := $(BUILD)/hash
export FLOW_BUILD := $(BUILD)

include tools/tools.mk
include tools/checks.mk

RTL := rtl/sfb_pkg.sv $(filter-out rtl/sfb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES := $(wildcard rtl/*.svh)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(CONSTRAINTS)
STAGES := floorplan scan pdn place_global scan_stitch place_detail cts repair_timing

# A stage depends on the content of its inputs, not on their dates: each input has a stamp that
# changes only when the input's checksum does.
stamp = $(patsubst %,$(HASH)/%.sha,$(1))
checkpoint = $(BUILD)/$(1)/$(TOP).odb

# A stage that fails leaves no checkpoint behind, so that the next run does it again.
.DELETE_ON_ERROR:

.PHONY: all synth $(STAGES) ci-flow check-floorplan test-check-floorplan equivalence image clean FORCE
all: place_detail image

$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@
FORCE:

# SYNTHESIS
# The parameter file changes only when TAPS does, so that a new value rebuilds the design.
$(BUILD)/parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "TAPS $(TAPS)" | cmp -s - $@ || echo "TAPS $(TAPS)" > $@

synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(BUILD)/parameters.txt $(call stamp,$(RTL) $(RTL_INCLUDES) $(CONSTRAINTS) tools/synth.tcl)
	@mkdir -p $(@D)
	@echo "synthesis, TAPS=$(TAPS)"
	@rm -rf $(@D)/stages
	@/usr/bin/time -f %e -o $(@D)/runtime.txt $(call synthesize,$(@D),$(TAPS),$(RTL)) > $(@D)/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h '^SYNTHESIS' $(@D)/synth.log

# LAYOUT STAGES
# Each stage is one script, and writes its database and DEF into its own folder.
define stage_rule
$(1): $(call checkpoint,$(1))
$(call checkpoint,$(1)): $(call stamp,flow/$(1).tcl $(FLOW_COMMON) $(2))
	@mkdir -p $$(@D)
	@echo "$(1)"
	@/usr/bin/time -f %e -o $$(@D)/runtime.txt $$(call layout,flow/$(1).tcl) > $$(@D)/$(1).log 2>&1 \
	    || (tail -20 $$(@D)/$(1).log; exit 1)
	@! $$(call constraint_faults,$$(@D)/$(1).log)
endef
$(eval $(call stage_rule,floorplan,$(BUILD)/synth/$(TOP).v flow/pin_order.txt))
$(eval $(call stage_rule,scan,$(call checkpoint,floorplan)))
$(eval $(call stage_rule,pdn,$(call checkpoint,scan)))
$(eval $(call stage_rule,place_global,$(call checkpoint,pdn)))
$(eval $(call stage_rule,scan_stitch,$(call checkpoint,place_global)))
$(eval $(call stage_rule,place_detail,$(call checkpoint,scan_stitch)))
$(eval $(call stage_rule,cts,$(call checkpoint,place_detail)))
$(eval $(call stage_rule,repair_timing,$(call checkpoint,cts)))

# CHECKS
# The flow through global placement, held to complete constraints, legal macros and connected
# supplies.
ci-flow: $(BUILD)/place_global/check.txt
$(BUILD)/place_global/check.txt: $(call stamp,flow/check_flow.tcl $(FLOW_COMMON) $(call checkpoint,place_global))
	@FLOW_CHECK_STAGE=place_global $(call layout,flow/check_flow.tcl) > $@.log 2>&1 || (tail -30 $@.log; exit 1)
	@! $(call constraint_faults,$@.log)
	@grep '^FLOW CHECK' $@.log | tee $@

# The layout at its first placement, with stitched chains, held to the floorplan and scan targets.
FLOORPLAN_CHECK_STAGE ?= scan_stitch
check-floorplan: $(call checkpoint,$(FLOORPLAN_CHECK_STAGE))
	python3 scripts/check_floorplan.py --def $(BUILD)/$(FLOORPLAN_CHECK_STAGE)/$(TOP).def \
	    --chains $(BUILD)/scan_stitch/chains.txt

# The check must reject a layout that breaks its rules, each for its own reason.
FLOORPLAN_CASE := tests/cases/floorplan
test-check-floorplan:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/bad_floorplan.def \
	        --chains $(FLOORPLAN_CASE)/bad_chains.txt > $(BUILD)/check_floorplan_bad.txt; then \
	    echo "check_floorplan passed a layout that breaks the floorplan"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/check_floorplan_bad.txt || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done < $(FLOORPLAN_CASE)/expected_faults.txt
	@echo "check_floorplan rejected the bad layout for all $$(wc -l < $(FLOORPLAN_CASE)/expected_faults.txt) expected reasons"

# EQUIVALENCE
# The netlist of a stage before scan stitching, proved equal to the RTL with the scan enable low.
EQUIVALENCE_STAGE ?= place_global
EQUIVALENCE_FOLDER = $(realpath $(BUILD))/equivalence
equivalence: $(call checkpoint,$(EQUIVALENCE_STAGE)) $(BUILD)/synth/$(TOP).v
	@mkdir -p $(BUILD)/equivalence/in
	@FLOW_NETLIST_STAGE=$(EQUIVALENCE_STAGE) FLOW_NETLIST=$(EQUIVALENCE_FOLDER)/in/net.v \
	    $(call layout,flow/netlist.tcl) > $(BUILD)/equivalence/netlist.log 2>&1 || (tail -20 $(BUILD)/equivalence/netlist.log; exit 1)
	$(call prove_equal,$(EQUIVALENCE_FOLDER),$(TOP),$(RTL),$(BUILD)/synth/stages)

# PICTURE
image: $(BUILD)/place_detail/$(TOP).png
$(BUILD)/place_detail/$(TOP).png: $(call checkpoint,place_detail) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/place_detail/$(TOP).def IMAGE_PNG=$@ IMAGE_WIDTH=900 \
	    openroad -exit -no_init flow/image.tcl > $(@D)/image.log 2>&1 || (tail -20 $(@D)/image.log; exit 1)

clean:
	rm -rf $(BUILD)

include ci.mk
