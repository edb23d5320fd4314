DESIGN ?= sfb
TOP := woad_sfb

# LEVELS
# The base block and its eight-tap derivative share the RTL and the flow. Each level's tap count
# is set here once, and reaches synthesis, the equivalence reference, every simulation of the
# project's checks and, by a check, the define of the level's design file. The ECO revision of a
# level is built from that level's routed database.
LEVELS := sfb sfb_t8 sfb_135 sfb_150
TAPS_sfb := 6
TAPS_sfb_t8 := 8
TAPS_sfb_135 := 6
TAPS_sfb_150 := 6
SRAMS_sfb := 11
SRAMS_sfb_t8 := 13
SRAMS_sfb_135 := 11
SRAMS_sfb_150 := 16
DESIGN_FILE_sfb := design.json
DESIGN_FILE_sfb_t8 := designs/sfb_t8.json
DESIGN_FILE_sfb_135 := designs/sfb_135.json
DESIGN_FILE_sfb_150 := designs/sfb_150.json
CASES_sfb := tests/cases
CASES_sfb_t8 := tests/cases/t8
CASES_sfb_135 := tests/cases
CASES_sfb_150 := tests/cases
LEVEL_SETTINGS_sfb := flow/sfb.tcl
LEVEL_SETTINGS_sfb_t8 := flow/sfb_t8.tcl
LEVEL_SETTINGS_sfb_135 := flow/sfb_135.tcl
LEVEL_SETTINGS_sfb_150 := flow/sfb_150.tcl
# The speed grade's core period and crossing bound reach the constraints through the
# environment, in synthesis, layout and the project's timing checks alike.
CORE_PERIOD_sfb := 8.333
CORE_PERIOD_sfb_t8 := 8.333
CORE_PERIOD_sfb_135 := 7.407
CORE_PERIOD_sfb_150 := 6.666
CROSSING_BOUND_sfb := 8.0
CROSSING_BOUND_sfb_t8 := 8.0
CROSSING_BOUND_sfb_135 := 7.0
CROSSING_BOUND_sfb_150 := 6.5
# Nets that the metal-only revisions tap keep their names and drivers through synthesis. The
# derivative has no metal revision and keeps the netlist of its release.
KEEP_NETS_sfb := u_input/bin_enabled u_scheduler/clear u_ring/read_load u_ring/status_start u_ring/status_capture
KEEP_NETS_sfb_t8 :=
KEEP_NETS_sfb_135 :=
KEEP_NETS_sfb_150 :=
# RTL options of a level beside its tap count, as NAME=VALUE, which reach synthesis, the
# equivalence reference, every simulation and, by a check, the level's design file. Their
# defaults in the RTL are the released levels' design. The 150 MHz derivative holds its input
# bins and coarse buffer in 256-word macros.
DEFINES_sfb :=
DEFINES_sfb_t8 :=
DEFINES_sfb_135 :=
DEFINES_sfb_150 := SFB_BANKS_256=1
# Macros that a level's netlist must hold, when all are of one master
SRAM_MASTER_sfb_150 := RM_IHPSG13_2P_256x32_c2_bm_bist
# The gate check of a level whose banks are not the released ones: its gates file, the generator's
# option that writes it, the input bank whose write gate the failing case ties high and the
# faults expected of that case.
GATE_LOADS_sfb_150 := tests/cases/b256/workload.gates.hex
GATE_OPTIONS_sfb_150 := --banks-256
GATE_TIED_BANK_sfb_150 := 6
GATE_EXPECTED_FAULTS_sfb_150 := tests/cases/gates/expected_faults_b256.txt
ifeq ($(filter $(DESIGN),$(LEVELS)),)
$(error DESIGN=$(DESIGN) is no level; the levels are $(LEVELS))
endif

TAPS ?= $(TAPS_$(DESIGN))
SRAMS := $(SRAMS_$(DESIGN))
DESIGN_FILE := $(DESIGN_FILE_$(DESIGN))
CASES := $(CASES_$(DESIGN))
LEVEL_SETTINGS := $(LEVEL_SETTINGS_$(DESIGN))
BUILD ?= build/$(DESIGN)
HASH := $(BUILD)/hash
export FLOW_BUILD := $(BUILD)
export FLOW_LEVEL_SETTINGS := $(LEVEL_SETTINGS)
SETTINGS_ARGS := $(addprefix --settings ,flow/settings.tcl $(LEVEL_SETTINGS))
export SYNTH_KEEP_NETS := $(KEEP_NETS_$(DESIGN))
export SFB_CORE_PERIOD := $(CORE_PERIOD_$(DESIGN))
export SFB_CROSSING_BOUND := $(CROSSING_BOUND_$(DESIGN))
LEVEL_DEFINES ?= $(DEFINES_$(DESIGN))
export SFB_DEFINES := $(LEVEL_DEFINES)

include tools/tools.mk
include tools/checks.mk

RTL := rtl/sfb_pkg.sv $(filter-out rtl/sfb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES := $(wildcard rtl/*.svh)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(FLOW_HOOKS) $(CONSTRAINTS) $(BUILD)/parameters.txt
STAGES := floorplan scan pdn place_global scan_stitch place_detail cts repair_timing route_global route_detail clock_trim hold_repair final

# A stage depends on the content of its inputs, not on their dates: each input has a stamp that
# changes only when the input's checksum does.
stamp = $(patsubst %,$(HASH)/%.sha,$(1))
checkpoint = $(BUILD)/$(1)/$(TOP).odb

# A stage that fails leaves no checkpoint behind, so that the next run does it again.
.DELETE_ON_ERROR:

.PHONY: all synth $(STAGES) gds feeds signoff signoff-base ci-flow check-floorplan check-routed test-check-floorplan check-clock-tree test-check-clock-tree equivalence image clean FORCE
all: gds image

$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@
FORCE:

# SYNTHESIS
# The parameter file changes only when TAPS or the kept nets do, so that a new value rebuilds the
# design.
PARAMETERS := TAPS $(TAPS)$(if $(SYNTH_KEEP_NETS), KEEP $(SYNTH_KEEP_NETS)) PERIOD $(SFB_CORE_PERIOD) BOUND $(SFB_CROSSING_BOUND)$(if $(SFB_DEFINES), DEFINES $(SFB_DEFINES))
$(BUILD)/parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(PARAMETERS)" | cmp -s - $@ || echo "$(PARAMETERS)" > $@

# The design file must select the level's tap count, and the netlist must hold the level's SRAMs,
# or the build stops here.
synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(BUILD)/parameters.txt $(call stamp,$(RTL) $(RTL_INCLUDES) $(CONSTRAINTS) tools/synth.tcl $(DESIGN_FILE))
	@mkdir -p $(@D)
	@python3 scripts/check_level.py design --design-file $(DESIGN_FILE) --rtl rtl/woad_sfb.sv --taps $(TAPS_$(DESIGN)) \
	    --level $(DESIGN) $(addprefix --define ,$(DEFINES_$(DESIGN)))
	@echo "synthesis, TAPS=$(TAPS)"
	@rm -rf $(@D)/stages
	@/usr/bin/time -f %e -o $(@D)/runtime.txt $(call synthesize,$(@D),$(TAPS),$(RTL)) > $(@D)/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h '^SYNTHESIS' $(@D)/synth.log
	@python3 scripts/check_level.py netlist --summary $(@D)/summary.txt --level $(DESIGN) --srams $(SRAMS) \
	    $(addprefix --master ,$(SRAM_MASTER_$(DESIGN)))

# The level check must stop a six-tap build in the eight-tap derivative's folder, and a build of
# the 150 MHz derivative without its memory define.
.PHONY: test-check-level
test-check-level:
	@rm -rf build/sfb_t8/six_taps && mkdir -p build/sfb_t8
	@if $(MAKE) --no-print-directory DESIGN=sfb_t8 TAPS=6 BUILD=build/sfb_t8/six_taps synth > build/sfb_t8/six_taps.txt 2>&1; then \
	    echo "a six-tap build of sfb_t8 passed the level check"; exit 1; \
	fi
	@grep -F "LEVEL FAIL sfb_t8: the netlist holds 11 SRAMs, the level has 13" build/sfb_t8/six_taps.txt \
	    || { tail -5 build/sfb_t8/six_taps.txt; echo "the six-tap build failed for another reason"; exit 1; }
	@test ! -f build/sfb_t8/six_taps/synth/$(TOP).v || { echo "the six-tap netlist was left behind"; exit 1; }
	@echo "the level check stopped the six-tap build of sfb_t8"
	@rm -rf build/sfb_150/released_banks && mkdir -p build/sfb_150
	@if $(MAKE) --no-print-directory DESIGN=sfb_150 LEVEL_DEFINES= BUILD=build/sfb_150/released_banks synth \
	        > build/sfb_150/released_banks.txt 2>&1; then \
	    echo "a build of sfb_150 with the released memories passed the level check"; exit 1; \
	fi
	@grep -F "LEVEL FAIL sfb_150: the netlist holds 11 SRAMs, the level has 16" build/sfb_150/released_banks.txt \
	    || { tail -5 build/sfb_150/released_banks.txt; echo "the build failed for another reason"; exit 1; }
	@test ! -f build/sfb_150/released_banks/synth/$(TOP).v || { echo "the netlist was left behind"; exit 1; }
	@echo "the level check stopped the build of sfb_150 with the released memories"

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
$(eval $(call stage_rule,floorplan,$(BUILD)/synth/$(TOP).v flow/pin_order.txt flow/units.tcl))
$(eval $(call stage_rule,scan,$(call checkpoint,floorplan)))
$(eval $(call stage_rule,pdn,$(call checkpoint,scan)))
$(eval $(call stage_rule,place_global,$(call checkpoint,pdn) flow/spares.tcl flow/units.tcl))
$(eval $(call stage_rule,scan_stitch,$(call checkpoint,place_global)))
$(eval $(call stage_rule,place_detail,$(call checkpoint,scan_stitch)))
$(eval $(call stage_rule,cts,$(call checkpoint,place_detail) flow/trees.tcl))
$(eval $(call stage_rule,repair_timing,$(call checkpoint,cts) flow/trees.tcl))
$(eval $(call stage_rule,route_global,$(call checkpoint,repair_timing)))
$(eval $(call stage_rule,route_detail,$(call checkpoint,route_global)))
$(eval $(call stage_rule,clock_trim,$(call checkpoint,route_detail) flow/trees.tcl))
$(eval $(call stage_rule,hold_repair,$(call checkpoint,clock_trim)))
$(eval $(call stage_rule,final,$(call checkpoint,hold_repair)))

# GDS
# The routed DEF, with the cells' and SRAMs' own layouts merged in.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS := $(shell sed -n 's/^set design(sram_masters) {\(.*\)}.*/\1/p' flow/settings.tcl)
GDS := $(BUILD)/final/$(TOP).gds
gds: $(GDS)
$(GDS): $(call checkpoint,final) flow/gds.py
	@echo "gds"
	@$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/$(TOP).def --top $(TOP) --map $(PLATFORM)/sg13g2.map \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach master,$(SRAM_MASTERS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef) \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(SRAM_MASTERS),--gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(master).gds) \
	    --out $@ > $(BUILD)/final/gds.log 2>&1 || (tail -20 $(BUILD)/final/gds.log; exit 1)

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
	    --chains $(BUILD)/scan_stitch/chains.txt $(SETTINGS_ARGS) --taps $(TAPS)

# The routed layout, held to the same targets, with its chains kept through the tree and repairs.
check-routed: $(call checkpoint,final)
	python3 scripts/check_floorplan.py --def $(BUILD)/final/$(TOP).def --chains $(BUILD)/scan_stitch/chains.txt $(SETTINGS_ARGS) --taps $(TAPS)

# The check must reject a layout that breaks its rules, each for its own reason.
FLOORPLAN_CASE := tests/cases/floorplan
test-check-floorplan:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/bad_floorplan.def \
	        --chains $(FLOORPLAN_CASE)/bad_chains.txt --taps 8 > $(BUILD)/check_floorplan_bad.txt; then \
	    echo "check_floorplan passed a layout that breaks the floorplan"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/check_floorplan_bad.txt || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done < $(FLOORPLAN_CASE)/expected_faults.txt
	@echo "check_floorplan rejected the bad layout for all $$(wc -l < $(FLOORPLAN_CASE)/expected_faults.txt) expected reasons"
	@if python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/bad_floorplan.def --chains $(FLOORPLAN_CASE)/bad_chains.txt \
	        --settings flow/settings.tcl --settings flow/sfb_t8.tcl --taps 8 > $(BUILD)/check_floorplan_bad_t8.txt; then \
	    echo "check_floorplan passed spare cells in a level without spares"; exit 1; \
	fi
	@grep -qF "the level has no spares, but the layout holds 17 spare_* cells" $(BUILD)/check_floorplan_bad_t8.txt \
	    || { echo "check_floorplan missed the spare cells of a level without spares"; exit 1; }
	@echo "check_floorplan rejected spare cells in a level without spares"
	@if python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/bad_channels.def --chains $(FLOORPLAN_CASE)/bad_chains.txt \
	        --settings flow/settings.tcl --settings flow/sfb_135.tcl > $(BUILD)/check_floorplan_channels.txt; then \
	    echo "check_floorplan passed macro channels without a spare island in a level that asks for one in each"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qxF -- "$$fault" $(BUILD)/check_floorplan_channels.txt || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done < $(FLOORPLAN_CASE)/channel_faults.txt
	@test "$$(grep -c 'holds no spare island' $(BUILD)/check_floorplan_channels.txt)" = 2 \
	    || { echo "check_floorplan faulted other channels than the two without an island"; exit 1; }
	@! grep -q "is not named spare_" $(BUILD)/check_floorplan_channels.txt \
	    || { echo "check_floorplan refused the names of the channel islands"; exit 1; }
	@python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/bad_channels.def --chains $(FLOORPLAN_CASE)/bad_chains.txt \
	    --settings flow/settings.tcl > $(BUILD)/check_floorplan_channels_base.txt || true
	@grep -qF "note  2 of 4 macro channels hold no spare island" $(BUILD)/check_floorplan_channels_base.txt \
	    && ! grep -q "holds no spare island" $(BUILD)/check_floorplan_channels_base.txt \
	    || { echo "check_floorplan did not list the two channels as not held in a level that does not ask for them"; exit 1; }
	@echo "check_floorplan rejected the channels without a spare island, and only listed them where the level does not ask"
	@if python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/bad_pairs.def --chains $(FLOORPLAN_CASE)/bad_chains.txt \
	        --settings flow/settings.tcl --settings flow/sfb_150.tcl --taps 6 > $(BUILD)/check_floorplan_pairs.txt; then \
	    echo "check_floorplan passed pair columns out of order"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/check_floorplan_pairs.txt || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done < $(FLOORPLAN_CASE)/pair_faults.txt
	@echo "check_floorplan rejected the pair columns for all $$(wc -l < $(FLOORPLAN_CASE)/pair_faults.txt) expected reasons"

# The clock trees of a stage, held to the specification's insertion and skew at both corners.
CLOCK_STAGE ?= final
check-clock-tree: $(BUILD)/$(CLOCK_STAGE)/arrivals.tsv
	python3 scripts/check_clock_tree.py --verbose $< --cells $(BUILD)/$(CLOCK_STAGE)/clock_cells.tsv $(SETTINGS_ARGS)
$(BUILD)/%/arrivals.tsv: $(BUILD)/%/$(TOP).odb flow/clock_arrivals.tcl
	@FLOW_CLOCK_STAGE=$* FLOW_CLOCK_ARRIVALS=$@ FLOW_CLOCK_CELLS=$(@D)/clock_cells.tsv $(call layout,flow/clock_arrivals.tcl) > $(@D)/arrivals.log 2>&1 \
	    || (tail -20 $(@D)/arrivals.log; rm -f $@; exit 1)

# The clock check must reject a tree that is too slow, too skewed or not timed at a corner.
CLOCK_CASE := tests/cases/clock
test-check-clock-tree:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_clock_tree.py $(CLOCK_CASE)/bad_arrivals.tsv > $(BUILD)/check_clock_tree_bad.txt; then \
	    echo "check_clock_tree passed a tree that breaks the limits"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/check_clock_tree_bad.txt || { echo "check_clock_tree missed: $$fault"; exit 1; }; \
	done < $(CLOCK_CASE)/expected_faults.txt
	@echo "check_clock_tree rejected the bad tree for all $$(wc -l < $(CLOCK_CASE)/expected_faults.txt) expected reasons"

# SIGN-OFF
# The grid's feed points follow the straps of the final DEF and the top level's strap pitch.
FEED_PITCH ?= 200
FEED_OFFSET ?= 100
feeds: $(call checkpoint,final)
	python3 scripts/feed_points.py --def $(BUILD)/final/$(TOP).def --pitch $(FEED_PITCH) --offset $(FEED_OFFSET) \
	    --out signoff/$(DESIGN).feeds.toml

# The whole sign-off of the routed block and the project's own checks. EXTRA_CHECKS names more
# make targets that must pass, such as simulations of the netlist.
SIGNOFF_OUT ?= build/signoff-$(DESIGN)
SIGNOFF_FLAGS ?=
EXTRA_CHECKS ?= scan-shift test-scan-shift-fails xcheck-rtl xcheck-netlist test-xcheck-fails gate-check test-check-level
# Every level is judged in both revisions, the base first and then the ECO built on it. A level
# that fails does not stop the next, and the run fails at its end.
.PHONY: signoff-level
signoff:
	@failed=""; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory DESIGN=$$level signoff-level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed for:$$failed"; exit 1; fi
# The base level also has its metal revisions, each built on one of its routed revisions.
METAL_SIGNOFF_sfb := m1-signoff eco-m1-signoff
signoff-level: signoff-base eco-signoff $(METAL_SIGNOFF_$(DESIGN))
signoff-base: SCAN_STAGE = final
signoff-base: XCHECK_STAGE = final
# A speed grade's views are also held to its reference level's.
LEVEL_CHECKS_sfb_135 := check-abstract test-check-abstract-moved
ECO_LEVEL_CHECKS_sfb_135 := check-eco-abstract
signoff-base: gds check-floorplan check-routed check-clock-tree test-check-floorplan test-check-clock-tree $(EXTRA_CHECKS) \
    handoff-checks $(LEVEL_CHECKS_$(DESIGN))
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# ENDPOINT CLASSES
# The worst setup and hold path of each class of endpoint at a stage (SRAM reads by macro size,
# SRAM inputs, units, ports and crossings), with the endpoints under 0 and 0.1 ns of slack.
CLASS_STAGE ?= route_global
.PHONY: endpoint-classes
endpoint-classes: $(call checkpoint,$(CLASS_STAGE)) flow/endpoint_classes.tcl
	@FLOW_CLASS_STAGE=$(CLASS_STAGE) FLOW_CLASS_TABLE=$(BUILD)/$(CLASS_STAGE)/classes.tsv \
	    $(call layout,flow/endpoint_classes.tcl) > $(BUILD)/$(CLASS_STAGE)/classes.log 2>&1 \
	    || (tail -20 $(BUILD)/$(CLASS_STAGE)/classes.log; rm -f $(BUILD)/$(CLASS_STAGE)/classes.tsv; exit 1)
	@column -t -s "$$(printf '\t')" $(BUILD)/$(CLASS_STAGE)/classes.tsv

# POWER SPLIT
# The sign-off power run's table of every instance, split into clock network, registers,
# combinational logic and SRAMs.
.PHONY: power-split test-power-split
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
power-split:
	python3 scripts/power_split.py $(POWER_TABLE)

# The split must reject a table with a row it cannot read, cells it cannot class and parts that
# do not add up.
POWER_CASE := tests/cases/power
test-power-split:
	@mkdir -p $(BUILD)
	@if python3 scripts/power_split.py $(POWER_CASE)/bad_instances.tsv > $(BUILD)/power_split_bad.txt; then \
	    echo "power_split passed a table with a bad row"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/power_split_bad.txt || { echo "power_split missed: $$fault"; exit 1; }; \
	done < $(POWER_CASE)/expected_faults.txt
	@echo "power_split rejected the bad table for all $$(wc -l < $(POWER_CASE)/expected_faults.txt) expected reasons"

# CLOCK POWER
# The power of a stage by group at the typical corner, on wires estimated from its placement, with
# the sign-off's activity of the workload on every pin whose name still holds.
POWER_STAGE ?= cts
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
.PHONY: clock-power
clock-power: $(call checkpoint,$(POWER_STAGE))
	@FLOW_POWER_STAGE=$(POWER_STAGE) FLOW_POWER_ACTIVITY=$(POWER_ACTIVITY) $(call layout,flow/clock_power.tcl) \
	    > $(BUILD)/$(POWER_STAGE)/power.log 2>&1 || (tail -20 $(BUILD)/$(POWER_STAGE)/power.log; exit 1)
	@grep -E '^(Activity|Group|Sequential|Combinational|Clock|Macro|Total) ' $(BUILD)/$(POWER_STAGE)/power.log

# DELAY CELLS
# The routed netlist's delay cells by the class of path that each serves and by master.
DELAY_NETLIST ?= $(BUILD)/final/$(TOP).v
DELAY_VIEWS := --liberty $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach master,$(SRAM_MASTERS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)
.PHONY: delay-cells test-delay-cells
delay-cells:
	python3 scripts/delay_cells.py $(DELAY_NETLIST) $(DELAY_VIEWS)

# The count must refuse a netlist with a broken statement, an unknown master, a pin its master does
# not have, chains that cannot be traced, and a netlist without delay cells, each for its own reason.
DELAY_CASE := tests/cases/delay
test-delay-cells:
	@mkdir -p $(BUILD)/delay-cells-bad
	@for netlist in $$(cut -d' ' -f1 $(DELAY_CASE)/expected_faults.txt | sort -u); do \
	    if python3 scripts/delay_cells.py $(DELAY_CASE)/$$netlist.v $(DELAY_VIEWS) > $(BUILD)/delay-cells-bad/$$netlist.txt; then \
	        echo "delay_cells counted the bad netlist $$netlist"; exit 1; \
	    fi; \
	done
	@while read -r netlist fault; do \
	    grep -qF -- "$$fault" $(BUILD)/delay-cells-bad/$$netlist.txt || { echo "delay_cells missed on $$netlist: $$fault"; exit 1; }; \
	done < $(DELAY_CASE)/expected_faults.txt
	@echo "delay_cells refused both bad netlists for all $$(wc -l < $(DELAY_CASE)/expected_faults.txt) expected reasons"

# EQUIVALENCE
# The netlist of a stage before scan stitching, proved equal to the RTL with the scan enable low.
EQUIVALENCE_STAGE ?= place_global
EQUIVALENCE_FOLDER = $(realpath $(BUILD))/equivalence
equivalence: $(call checkpoint,$(EQUIVALENCE_STAGE)) $(BUILD)/synth/$(TOP).v
	@mkdir -p $(BUILD)/equivalence/in
	@FLOW_NETLIST_STAGE=$(EQUIVALENCE_STAGE) FLOW_NETLIST=$(EQUIVALENCE_FOLDER)/in/net.v \
	    $(call layout,flow/netlist.tcl) > $(BUILD)/equivalence/netlist.log 2>&1 || (tail -20 $(BUILD)/equivalence/netlist.log; exit 1)
	$(call prove_equal,$(EQUIVALENCE_FOLDER),$(TOP),$(RTL),$(BUILD)/synth/stages,$(TAPS))

# HAND-OFF VIEWS
# $(call handoff_views,BUILD,FUNC_SDC) writes the abstract, a timing model for each corner and
# the flat constraints of both modes into BUILD/handoff, beside copies of the GDS, the netlist and
# the SPEF. Each view is written in a session of its own.
# A level that sets SHIFT_MODELS also gets a timing model of the shift mode for each corner, as
# shift_CORNER, in both revisions. The released levels hand off the functional models alone.
SHIFT_MODELS_sfb :=
SHIFT_MODELS_sfb_t8 :=
SHIFT_MODELS_sfb_135 :=
SHIFT_MODELS_sfb_150 := 1
SHIFT_MODELS := $(SHIFT_MODELS_$(DESIGN))
TIMING_VIEWS := $(strip slow typ fast $(if $(SHIFT_MODELS),shift_slow shift_typ shift_fast))
HANDOFF_VIEWS := abstract func shift $(TIMING_VIEWS)
define handoff_views
	@rm -rf $(1)/handoff && mkdir -p $(1)/handoff
	@for view in $(HANDOFF_VIEWS); do \
	    FLOW_BUILD=$(1) FLOW_HANDOFF_VIEW=$$view FLOW_HANDOFF_SDC=$(2) $(call layout,flow/handoff.tcl) \
	        > $(1)/handoff/$$view.log 2>&1 || { tail -20 $(1)/handoff/$$view.log; exit 1; }; \
	done
	@cp $(1)/final/$(TOP).gds $(1)/final/$(TOP).v $(foreach corner,slow typ fast,$(1)/final/$(TOP).$(corner).spef) $(1)/handoff/
	@ls $(1)/handoff
endef
.PHONY: handoff eco-handoff
handoff: $(GDS) flow/handoff.tcl
	$(call handoff_views,$(BUILD),constraints/func.sdc)

# PICTURE
image: $(BUILD)/final/$(TOP).png
$(BUILD)/final/$(TOP).png: $(call checkpoint,final) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/final/$(TOP).def IMAGE_PNG=$@ IMAGE_WIDTH=900 \
	    openroad -exit -no_init flow/image.tcl > $(@D)/image.log 2>&1 || (tail -20 $(@D)/image.log; exit 1)

# The routed block with its cells coloured by unit, and the congestion of a global route run again
# on it, both in few colours so that they can be kept with the run records. PICTURE_STAGE=place_detail
# draws the placed block of a trial instead.
PICTURE_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)
PICTURE_STAGE ?= final
PICTURE_DIR := $(BUILD)/$(PICTURE_STAGE)
PICTURE_STATE := $(if $(filter final,$(PICTURE_STAGE)),routed,placed)
SPARE_PICTURE_sfb := $(PICTURE_DIR)/$(TOP)_spares.png
SPARE_PICTURE_sfb_t8 :=
SPARE_PICTURE_sfb_135 := $(PICTURE_DIR)/$(TOP)_spares.png
SPARE_PICTURE_sfb_150 := $(PICTURE_DIR)/$(TOP)_spares.png
PICTURES := $(PICTURE_DIR)/$(TOP)_units.png $(PICTURE_DIR)/$(TOP)_congestion.png $(SPARE_PICTURE_$(DESIGN))
.PHONY: pictures
pictures: $(PICTURES)
# The spare islands over the block, for the levels that have them
$(PICTURE_DIR)/$(TOP)_spares.png: $(call checkpoint,$(PICTURE_STAGE)) scripts/pictures.py
	python3 scripts/pictures.py spares --def $(PICTURE_DIR)/$(TOP).def $(addprefix --lef ,$(PICTURE_LEFS)) \
	    --state $(PICTURE_STATE) --out $@
$(PICTURE_DIR)/$(TOP)_units.png: $(call checkpoint,$(PICTURE_STAGE)) scripts/pictures.py
	python3 scripts/pictures.py units --def $(PICTURE_DIR)/$(TOP).def $(addprefix --lef ,$(PICTURE_LEFS)) \
	    --state $(PICTURE_STATE) --out $@
$(PICTURE_DIR)/congestion.tsv: $(call checkpoint,$(PICTURE_STAGE)) flow/congestion.tcl
	@FLOW_CONGESTION=$@ FLOW_CONGESTION_STAGE=$(PICTURE_STAGE) timeout 900 $(call layout,flow/congestion.tcl) \
	    > $(@D)/congestion.log 2>&1 || (tail -20 $(@D)/congestion.log; rm -f $@; exit 1)
	@grep -h '^CONGESTION' $(@D)/congestion.log
$(PICTURE_DIR)/$(TOP)_congestion.png: $(PICTURE_DIR)/congestion.tsv scripts/pictures.py
	python3 scripts/pictures.py congestion --table $< --def $(PICTURE_DIR)/$(TOP).def \
	    $(addprefix --lef ,$(PICTURE_LEFS)) --state $(PICTURE_STATE) --out $@

# The unit map must refuse a layout in which a unit has no cells, since its names have changed.
PICTURES_CASE := tests/cases/pictures
.PHONY: test-pictures
test-pictures:
	@mkdir -p $(BUILD)
	@if python3 scripts/pictures.py units --def $(PICTURES_CASE)/bad_units.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	        --out $(BUILD)/pictures_bad_units.png > $(BUILD)/pictures_bad.txt; then \
	    echo "pictures drew a layout in which units have no cells"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/pictures_bad.txt || { echo "pictures missed: $$fault"; exit 1; }; \
	done < $(PICTURES_CASE)/expected_faults.txt
	@echo "pictures refused the bad layout for all $$(wc -l < $(PICTURES_CASE)/expected_faults.txt) expected reasons"
	@if python3 scripts/pictures.py spares --def $(PICTURES_CASE)/bad_units.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	        --out $(BUILD)/pictures_bad_spares.png > $(BUILD)/pictures_bad_spares.txt; then \
	    echo "pictures drew a spare map of a layout without spares"; exit 1; \
	fi
	@grep -qF "no spare cells in the layout" $(BUILD)/pictures_bad_spares.txt || { echo "pictures missed: no spare cells in the layout"; exit 1; }
	@echo "pictures refused a spare map of a layout without spares"

# ECO REVISION
# The DAC bus moves to the east edge on the routed base database, which stays as the flow left
# it. The plan reads the routed base DEF and the ECO pin order and writes the router's commands,
# which eco/apply.tcl carries out. The ECO's views lie in their own build folder.
ECO_BUILD ?= build/$(DESIGN)_eco
ECO_SIGNOFF_OUT ?= build/signoff-$(DESIGN)_eco
ECO_THREADS ?= 4
ECO_DB := $(ECO_BUILD)/final/$(TOP).odb
ECO_GDS := $(ECO_BUILD)/final/$(TOP).gds
ECO_PLAN := $(ECO_BUILD)/plan/plan.tcl $(ECO_BUILD)/plan/edits.tcl
ECO_FROZEN := signoff/$(DESIGN)_eco.frozen.toml
ECO_LEFS := --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach master,$(SRAM_MASTERS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)
.PHONY: eco eco-signoff eco-image
eco: $(ECO_GDS)
$(BUILD)/final/$(TOP).def: $(call checkpoint,final) ;

# The plan also writes the [frozen] exceptions of the ECO's sign-off, from the port buffers that it
# moves. When the base flow names them otherwise, the file changes in the work tree and the plan
# says so. The ECO's sign-off reads the file as it stands, so it is committed with the change of
# the base flow that renamed them.
$(ECO_PLAN) $(ECO_FROZEN) &: $(call stamp,$(BUILD)/final/$(TOP).def eco/plan_output_bus.py eco/pin_order.txt flow/settings.tcl $(LEVEL_SETTINGS))
	@mkdir -p $(ECO_BUILD)/plan
	@echo "eco plan"
	@python3 eco/plan_output_bus.py --def $(BUILD)/final/$(TOP).def --pin-order eco/pin_order.txt \
	    $(SETTINGS_ARGS) $(ECO_LEFS) --out $(ECO_BUILD)/plan --frozen $(ECO_FROZEN)

$(ECO_DB): $(call stamp,$(call checkpoint,final) eco/apply.tcl $(ECO_PLAN) constraints/eco/func.sdc $(FLOW_COMMON))
	@mkdir -p $(@D) $(ECO_BUILD)/scan_stitch
	@cp $(BUILD)/scan_stitch/chains.txt $(ECO_BUILD)/scan_stitch/chains.txt
	@echo "eco"
	@FLOW_ECO_BUILD=$(ECO_BUILD) FLOW_THREADS=$(ECO_THREADS) /usr/bin/time -f %e -o $(@D)/runtime.txt \
	    $(call layout,eco/apply.tcl) > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)
	@! $(call constraint_faults,$(@D)/eco.log)
	@grep -h '^ECO' $(@D)/eco.log
$(ECO_GDS): $(ECO_DB) flow/gds.py
	@echo "eco gds"
	@$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/final/$(TOP).def --top $(TOP) --map $(PLATFORM)/sg13g2.map \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach master,$(SRAM_MASTERS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef) \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(SRAM_MASTERS),--gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(master).gds) \
	    --out $@ > $(ECO_BUILD)/final/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/final/gds.log; exit 1)

# The ECO layout is held to the same floorplan, scan and clock targets, with the DAC bus on the
# east edge as the ECO revision's pin order gives it, and its netlist is shifted and simulated
# from an unknown state like the base one.
.PHONY: check-eco-routed test-check-eco-floorplan check-eco-clock-tree eco-checks
check-eco-routed: $(ECO_DB)
	python3 scripts/check_floorplan.py --def $(ECO_BUILD)/final/$(TOP).def --chains $(ECO_BUILD)/scan_stitch/chains.txt \
	    --pin-order eco/pin_order.txt $(SETTINGS_ARGS) --taps $(TAPS)

# The base layout, judged by the ECO revision's pin order, must fail on each pin of the DAC bus.
test-check-eco-floorplan: $(call checkpoint,final)
	@if python3 scripts/check_floorplan.py --def $(BUILD)/final/$(TOP).def --chains $(BUILD)/scan_stitch/chains.txt \
	        --pin-order eco/pin_order.txt $(SETTINGS_ARGS) --taps $(TAPS) > $(BUILD)/check_eco_floorplan_base.txt; then \
	    echo "check_floorplan passed the DAC bus on the south edge against the ECO pin order"; exit 1; \
	fi
	@[ "$$(grep -c 'not on the southern half of the east edge' $(BUILD)/check_eco_floorplan_base.txt)" = 33 ] \
	    || { echo "check_floorplan did not fault all 33 pins of the DAC bus"; exit 1; }
	@echo "check_floorplan rejected the base layout's 33 south pins against the ECO pin order"

check-eco-clock-tree: $(ECO_BUILD)/final/arrivals.tsv
	python3 scripts/check_clock_tree.py --verbose $< --cells $(ECO_BUILD)/final/clock_cells.tsv $(SETTINGS_ARGS)
$(ECO_BUILD)/final/arrivals.tsv: $(ECO_DB) flow/clock_arrivals.tcl
	@FLOW_BUILD=$(ECO_BUILD) FLOW_CLOCK_STAGE=final FLOW_CLOCK_ARRIVALS=$@ FLOW_CLOCK_CELLS=$(@D)/clock_cells.tsv $(call layout,flow/clock_arrivals.tcl) \
	    > $(@D)/arrivals.log 2>&1 || (tail -20 $(@D)/arrivals.log; rm -f $@; exit 1)

# The ECO may change at most 1,500 cells against the base, fill aside, and no flop, latch or
# clock gate.
.PHONY: check-eco-changes test-check-eco-changes test-eco-plan
check-eco-changes: $(ECO_DB)
	python3 scripts/check_eco_changes.py --base-def $(BUILD)/final/$(TOP).def --base-netlist $(BUILD)/final/$(TOP).v \
	    --eco-def $(ECO_BUILD)/final/$(TOP).def --eco-netlist $(ECO_BUILD)/final/$(TOP).v

# The change check must reject a copy of the ECO layout with a flop resized, another reconnected,
# a clock gate swapped for a latch and 1,500 more cells moved by a site, each for its own reason.
ECO_CASE := tests/cases/eco
# The bad pin orders' faults name pin places, which scale with the level's die.
ECO_PLAN_FAULTS := $(ECO_CASE)/expected_plan_faults$(if $(filter sfb sfb_135,$(DESIGN)),,_$(DESIGN)).txt
ECO_BAD := $(ECO_BUILD)/changes-bad
test-check-eco-changes: $(ECO_DB)
	@mkdir -p $(ECO_BAD)
	@python3 $(ECO_CASE)/break_eco.py --def $(ECO_BUILD)/final/$(TOP).def --netlist $(ECO_BUILD)/final/$(TOP).v \
	    --out-def $(ECO_BAD)/$(TOP).def --out-netlist $(ECO_BAD)/$(TOP).v
	@if python3 scripts/check_eco_changes.py --base-def $(BUILD)/final/$(TOP).def --base-netlist $(BUILD)/final/$(TOP).v \
	        --eco-def $(ECO_BAD)/$(TOP).def --eco-netlist $(ECO_BAD)/$(TOP).v > $(ECO_BAD)/check.txt; then \
	    echo "check_eco_changes passed a layout with sequential changes and too many moves"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qF -- "$$fault" $(ECO_BAD)/check.txt || { echo "check_eco_changes missed: $$fault"; exit 1; }; \
	done < $(ECO_CASE)/expected_changes.txt
	@echo "check_eco_changes rejected the broken ECO layout for all $$(wc -l < $(ECO_CASE)/expected_changes.txt) expected reasons"

# The plan must refuse a pin order that misses a bit of the DAC bus and repeats another, one that
# runs past the ECO window, and one whose pins fall on rows that the east tap column cuts short,
# and a base layout with a cell where the first port buffer is to go.
test-eco-plan: $(BUILD)/final/$(TOP).def $(ECO_PLAN)
	@mkdir -p $(BUILD)/eco-plan-bad
	@for order in $$(cut -d' ' -f1 $(ECO_PLAN_FAULTS) | sort -u); do \
	    if python3 eco/plan_output_bus.py --def $(BUILD)/final/$(TOP).def --pin-order $(ECO_CASE)/$$order.txt \
	            $(SETTINGS_ARGS) $(ECO_LEFS) --out $(BUILD)/eco-plan-bad/$$order \
	            > $(BUILD)/eco-plan-bad/$$order.txt; then \
	        echo "the ECO plan took the bad pin order $$order"; exit 1; \
	    fi; \
	done
	@while read -r order fault; do \
	    grep -qF -- "$$fault" $(BUILD)/eco-plan-bad/$$order.txt || { echo "the ECO plan missed on $$order: $$fault"; exit 1; }; \
	done < $(ECO_PLAN_FAULTS)
	@echo "the ECO plan refused all $$(cut -d' ' -f1 $(ECO_PLAN_FAULTS) | sort -u | wc -l) bad pin orders for the expected reasons"
	@python3 $(ECO_CASE)/block_buffer_place.py --def $(BUILD)/final/$(TOP).def --edits $(ECO_BUILD)/plan/edits.tcl \
	    --out $(BUILD)/eco-plan-bad/blocked.def
	@if python3 eco/plan_output_bus.py --def $(BUILD)/eco-plan-bad/blocked.def --pin-order eco/pin_order.txt \
	        $(SETTINGS_ARGS) $(ECO_LEFS) --out $(BUILD)/eco-plan-bad/blocked > $(BUILD)/eco-plan-bad/blocked.txt; then \
	    echo "the ECO plan put a port buffer on another cell"; exit 1; \
	fi
	@grep -qF "would overlap eco_blocker" $(BUILD)/eco-plan-bad/blocked.txt \
	    || { echo "the ECO plan missed the cell on a port buffer's place"; exit 1; }
	@echo "the ECO plan refused a port buffer place taken by another cell"

ECO_CHECKS := CHECKS_LAYOUT=$(ECO_BUILD) CHECKS=build/checks-eco SCAN_STAGE=final XCHECK_STAGE=final
eco-checks: eco check-eco-routed test-check-eco-floorplan check-eco-clock-tree check-eco-changes test-check-eco-changes \
    test-eco-plan
	$(MAKE) --no-print-directory $(ECO_CHECKS) scan-shift xcheck-netlist

eco-handoff: $(ECO_GDS) flow/handoff.tcl
	$(call handoff_views,$(ECO_BUILD),constraints/eco/func.sdc)

eco-signoff: eco eco-checks eco-handoff-checks $(ECO_LEVEL_CHECKS_$(DESIGN))
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The south-east corner with the output stage and the moved pins, in few colours to keep it small.
ECO_IMAGE_AREA_sfb := 1950 0 2752 700
ECO_IMAGE_AREA_sfb_t8 := 2116 0 2918 700
ECO_IMAGE_AREA_sfb_135 := 1950 0 2752 700
ECO_IMAGE_AREA_sfb_150 := 2116 0 2918 700
ECO_IMAGE_AREA ?= $(ECO_IMAGE_AREA_$(DESIGN))
eco-image: $(ECO_BUILD)/final/$(TOP).png
$(ECO_BUILD)/final/$(TOP).png: $(ECO_DB) eco/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_BUILD)/final/$(TOP).def IMAGE_PNG=$(@D)/corner.png \
	    IMAGE_AREA="$(ECO_IMAGE_AREA)" IMAGE_WIDTH=600 \
	    openroad -exit -no_init eco/image.tcl > $(@D)/image.log 2>&1 || (tail -20 $(@D)/image.log; exit 1)
	convert $(@D)/corner.png -colors 24 $@

# METAL REVISION RTL
# The metal revisions sfb_m1 and sfb_eco_m1 take a late change of function: STATUS bit 9
# (disabled_drop) and the metal revision in STATUS bits 31:28. rtl/ stays as it is, so that make
# rebuilds sfb and sfb_eco. The change is a patch in eco/, applied here to a copy of rtl/ that
# designs/sfb_m1.json names. The patch must apply exactly: a hunk moved or fuzzed stops the build.
M1_RTL := build/sfb_m1/rtl
M1_PATCH := eco/status_drop.patch
M1_RTL_MARK := $(M1_RTL)/patched.txt
M1_SOURCES := $(patsubst rtl/%,$(M1_RTL)/%,$(RTL))
.PHONY: rtl-m1
rtl-m1: $(M1_RTL_MARK)
$(M1_RTL_MARK): $(call stamp,$(RTL) $(RTL_INCLUDES) $(M1_PATCH))
	@rm -rf $(M1_RTL) && mkdir -p $(M1_RTL)
	@cp $(RTL) $(RTL_INCLUDES) $(M1_RTL)/
	@out=$$(patch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(dir $(M1_RTL)) -p1 < $(M1_PATCH) 2>&1) \
	        && ! printf '%s\n' "$$out" | grep -q '^Hunk' \
	    || { printf '%s\n' "$$out"; rm -rf $(M1_RTL); echo "$(M1_PATCH) does not apply exactly to rtl/ as it stands"; exit 1; }
	@cd $(M1_RTL) && sha256sum $(notdir $(RTL) $(RTL_INCLUDES)) > $(@F).tmp && mv $(@F).tmp $(@F)
	@echo "patched RTL of the metal revisions in $(M1_RTL)"

# METAL REVISIONS
# sfb_m1 and sfb_eco_m1 carry the change of the metal revision RTL on spare cells of their routed
# bases, sfb and sfb_eco. Every base cell keeps its place and master, and only connections and the
# wires on Metal1 to Metal5 change. The plan picks the spares and the nets that they tap, and
# eco/apply_spares.tcl reconnects them and routes the touched nets again. One plan serves both
# bases, so the plan on sfb_eco must equal the plan on sfb but for port buffers. The plan on sfb
# also writes the spare flops' crossing into the sign-off include of both revisions.
M1_BUILD ?= build/sfb_m1
ECO_M1_BUILD ?= build/sfb_eco_m1
M1_THREADS ?= 4
M1_DB := $(M1_BUILD)/final/$(TOP).odb
ECO_M1_DB := $(ECO_M1_BUILD)/final/$(TOP).odb
M1_GDS := $(M1_BUILD)/final/$(TOP).gds
ECO_M1_GDS := $(ECO_M1_BUILD)/final/$(TOP).gds
M1_SYNTH := $(M1_BUILD)/synth/$(TOP).v
M1_SPARES := signoff/sfb_m1.spares.toml
M1_PLAN_INPUTS := eco/plan_spares.py scripts/check_eco_changes.py flow/settings.tcl $(LEVEL_SETTINGS) $(CONSTRAINTS)
# Hold slack that the stage's measured new endpoints must reach, or a second round of the plan
# adds delay cells. A higher value tries the second round out.
M1_HOLD_MARGIN ?= $(shell sed -n 's/^set repair(routed_hold_margin) *\([0-9.]*\).*/\1/p' flow/settings.tcl)
M1_LEVEL_CHECK = [ "$(DESIGN)" = sfb ] || { echo "the metal revisions are built on sfb alone, not on $(DESIGN)"; exit 1; }
.PHONY: m1-plan eco-m1-plan m1 eco-m1 m1-synth check-m1-changes check-eco-m1-changes test-check-metal-changes \
    test-spare-plan m1-checks
m1: $(M1_GDS)
eco-m1: $(ECO_M1_GDS)
$(BUILD)/final/$(TOP).v: $(call checkpoint,final) ;
$(ECO_BUILD)/final/$(TOP).def $(ECO_BUILD)/final/$(TOP).v: $(ECO_DB) ;

# $(call plan_spares,BASE,FOLDER) plans the change on the routed base BASE into FOLDER.
plan_spares = python3 eco/plan_spares.py --def $(1)/final/$(TOP).def --netlist $(1)/final/$(TOP).v \
    --arrivals $(1)/final/arrivals.tsv $(SETTINGS_ARGS) $(ECO_LEFS) --hold-margin $(M1_HOLD_MARGIN) --out $(2)

m1-plan: $(M1_BUILD)/plan/plan.json
$(M1_BUILD)/plan/plan.json $(M1_SPARES) &: $(call stamp,$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v \
        $(BUILD)/final/arrivals.tsv $(M1_PLAN_INPUTS))
	@$(M1_LEVEL_CHECK)
	@mkdir -p $(M1_BUILD)/plan
	@echo "metal plan on $(BUILD)"
	@$(call plan_spares,$(BUILD),$(M1_BUILD)/plan) --spares-toml $(M1_SPARES) --target m1-plan

eco-m1-plan: $(ECO_M1_BUILD)/plan/plan.json
$(ECO_M1_BUILD)/plan/plan.json: $(call stamp,$(M1_BUILD)/plan/plan.json $(ECO_BUILD)/final/$(TOP).def \
        $(ECO_BUILD)/final/$(TOP).v $(ECO_BUILD)/final/arrivals.tsv $(M1_PLAN_INPUTS))
	@$(M1_LEVEL_CHECK)
	@mkdir -p $(@D)
	@echo "metal plan on $(ECO_BUILD)"
	@$(call plan_spares,$(ECO_BUILD),$(@D)) --same-as $(M1_BUILD)/plan/plan.json

# $(call run_metal_stage,BASE,BUILD,SDC,PLAN) runs the stage once, from the base.
define run_metal_stage
FLOW_BUILD=$(1) FLOW_M1_BUILD=$(2) FLOW_M1_SDC=$(3) FLOW_M1_PLAN=$(4) FLOW_THREADS=$(M1_THREADS) \
    /usr/bin/time -f %e -o $(2)/final/runtime.txt $(call layout,eco/apply_spares.tcl) > $(2)/final/m1.log 2>&1 \
    || { tail -20 $(2)/final/m1.log; exit 1; }; \
! $(call constraint_faults,$(2)/final/m1.log) || exit 1; \
grep -h '^METAL ECO: spares' $(2)/final/m1.log
endef

hold_short = awk -F'\t' -v margin=$(M1_HOLD_MARGIN) '$$4 == "hold" && $$2 ~ /\/D$$/ && $$5 < margin { short = 1 } \
    END { exit !short }' $(1)/final/new_paths.tsv

# $(call metal_stage,BASE,BUILD,SDC,SAME_AS) runs the stage with the plan in BUILD/plan. Where a new
# endpoint's measured hold is short of M1_HOLD_MARGIN, a second round plans delay cells from the
# measured slack into BUILD/plan_hold, and the stage runs again from the base. SAME_AS names the
# final plan of the other revision, which a second round must equal.
define metal_stage
	@rm -rf $(2)/final $(2)/plan_hold && mkdir -p $(2)/final $(2)/scan_stitch
	@cp $(1)/scan_stitch/chains.txt $(2)/scan_stitch/chains.txt
	@echo "metal revision $(notdir $(2))"
	@$(call run_metal_stage,$(1),$(2),$(3),$(2)/plan)
	@plan=$(2)/plan; \
	if $(call hold_short,$(2)); then \
	    echo "metal revision $(notdir $(2)): hold short of $(M1_HOLD_MARGIN) ns at a new endpoint, second round"; \
	    mv $(2)/final/m1.log $(2)/final/m1_first.log; \
	    $(call plan_spares,$(1),$(2)/plan_hold) --hold-report $(2)/final/new_paths.tsv $(4) || exit 1; \
	    plan=$(2)/plan_hold; \
	    $(call run_metal_stage,$(1),$(2),$(3),$(2)/plan_hold); \
	    ! $(call hold_short,$(2)) || { echo "hold is still short of $(M1_HOLD_MARGIN) ns after the second round"; exit 1; }; \
	fi; \
	cp $$plan/plan.json $$plan/plan.txt $(2)/final/
endef

$(M1_DB): $(call stamp,$(M1_BUILD)/plan/plan.json $(call checkpoint,final) eco/apply_spares.tcl $(FLOW_COMMON))
	$(call metal_stage,$(BUILD),$(M1_BUILD),constraints/func.sdc,)

# The ECO revision's metal revision follows the other in a second round too.
$(ECO_M1_DB): $(M1_DB) $(call stamp,$(ECO_M1_BUILD)/plan/plan.json $(ECO_DB) eco/apply_spares.tcl \
        constraints/eco/func.sdc $(FLOW_COMMON))
	$(call metal_stage,$(ECO_BUILD),$(ECO_M1_BUILD),constraints/eco/func.sdc,--same-as $(M1_BUILD)/final/plan.json)
	@if [ -d $(M1_BUILD)/plan_hold ] && [ ! -d $(ECO_M1_BUILD)/plan_hold ]; then \
	    echo "sfb_m1 took a second round of delay cells and sfb_eco_m1 did not, so their plans differ"; exit 1; \
	fi

# $(call merge_gds,BUILD) writes the GDS of BUILD's final DEF with the cells' and SRAMs' own layouts.
define merge_gds
	@$(PYTHON_EXE) flow/gds.py --def $(1)/final/$(TOP).def --top $(TOP) --map $(PLATFORM)/sg13g2.map \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach master,$(SRAM_MASTERS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef) \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(SRAM_MASTERS),--gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(master).gds) \
	    --out $(1)/final/$(TOP).gds > $(1)/final/gds.log 2>&1 || (tail -20 $(1)/final/gds.log; exit 1)
endef
$(M1_GDS): $(M1_DB) flow/gds.py
	@echo "metal revision gds"
	$(call merge_gds,$(M1_BUILD))
$(ECO_M1_GDS): $(ECO_M1_DB) flow/gds.py
	@echo "ECO metal revision gds"
	$(call merge_gds,$(ECO_M1_BUILD))

# The patched RTL, synthesized as the base is, is the equivalence reference of both revisions.
m1-synth: $(M1_SYNTH)
$(M1_SYNTH): $(M1_RTL_MARK) $(BUILD)/parameters.txt $(call stamp,$(CONSTRAINTS) tools/synth.tcl)
	@$(M1_LEVEL_CHECK)
	@mkdir -p $(@D)
	@echo "synthesis of the metal revision RTL, TAPS=$(TAPS)"
	@rm -rf $(@D)/stages
	@/usr/bin/time -f %e -o $(@D)/runtime.txt $(call synthesize,$(@D),$(TAPS),$(M1_SOURCES)) > $(@D)/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h '^SYNTHESIS' $(@D)/synth.log
	@python3 scripts/check_level.py netlist --summary $(@D)/summary.txt --level $(DESIGN) --srams $(SRAMS) \
	    $(addprefix --master ,$(SRAM_MASTER_$(DESIGN)))

# Each metal revision against its base: no cell added, removed, moved or resized, the fill and
# the supply grid as they were, and every reconnection listed.
check-m1-changes: $(M1_DB)
	python3 scripts/check_eco_changes.py --metal-only --base-def $(BUILD)/final/$(TOP).def \
	    --base-netlist $(BUILD)/final/$(TOP).v --eco-def $(M1_BUILD)/final/$(TOP).def --eco-netlist $(M1_BUILD)/final/$(TOP).v
check-eco-m1-changes: $(ECO_M1_DB)
	python3 scripts/check_eco_changes.py --metal-only --base-def $(ECO_BUILD)/final/$(TOP).def \
	    --base-netlist $(ECO_BUILD)/final/$(TOP).v --eco-def $(ECO_M1_BUILD)/final/$(TOP).def \
	    --eco-netlist $(ECO_M1_BUILD)/final/$(TOP).v

# The metal check must reject a copy of the metal revision with a flop resized, a clock gate
# swapped for a latch and 1,500 cells moved by a site, each for its own reason.
SPARES_CASE := tests/cases/spares
METAL_BAD := $(M1_BUILD)/changes-bad
test-check-metal-changes: $(M1_DB)
	@mkdir -p $(METAL_BAD)
	@python3 $(ECO_CASE)/break_eco.py --def $(M1_BUILD)/final/$(TOP).def --netlist $(M1_BUILD)/final/$(TOP).v \
	    --out-def $(METAL_BAD)/$(TOP).def --out-netlist $(METAL_BAD)/$(TOP).v
	@if python3 scripts/check_eco_changes.py --metal-only --base-def $(BUILD)/final/$(TOP).def \
	        --base-netlist $(BUILD)/final/$(TOP).v --eco-def $(METAL_BAD)/$(TOP).def --eco-netlist $(METAL_BAD)/$(TOP).v \
	        > $(METAL_BAD)/check.txt; then \
	    echo "check_eco_changes passed a metal revision with cells added, removed, resized and moved"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qF -- "$$fault" $(METAL_BAD)/check.txt || { echo "check_eco_changes missed: $$fault"; exit 1; }; \
	done < $(SPARES_CASE)/expected_metal_changes.txt
	@echo "check_eco_changes rejected the broken metal revision for all $$(wc -l < $(SPARES_CASE)/expected_metal_changes.txt) expected reasons"

# The plan must refuse a base without spare muxes, one whose kept net status_start has another
# name, and, against the plan on the base, one without the spare that the plan gave bit28_gate.
SPARE_PLAN_BAD := $(M1_BUILD)/plan-bad
SPARE_EDIT_no_mux2 := --drop-kind mux2
SPARE_EDIT_renamed_net := --rename-net u_ring.status_start u_ring.status_begin
SPARE_EDIT_taken_or2 := --drop-used $(M1_BUILD)/plan/plan.json bit28_gate
SPARE_PLAN_taken_or2 := --same-as $(M1_BUILD)/plan/plan.json
test-spare-plan: $(M1_BUILD)/plan/plan.json
	@rm -rf $(SPARE_PLAN_BAD) && mkdir -p $(SPARE_PLAN_BAD)
	@for case in $$(cut -d' ' -f1 $(SPARES_CASE)/expected_plan_faults.txt | sort -u); do \
	    case "$$case" in \
	        no_mux2) edit="$(SPARE_EDIT_no_mux2)"; extra="" ;; \
	        renamed_net) edit="$(SPARE_EDIT_renamed_net)"; extra="" ;; \
	        taken_or2) edit="$(SPARE_EDIT_taken_or2)"; extra="$(SPARE_PLAN_taken_or2)" ;; \
	        *) echo "no edit for the case $$case"; exit 1 ;; \
	    esac; \
	    python3 $(SPARES_CASE)/break_base.py --def $(BUILD)/final/$(TOP).def --netlist $(BUILD)/final/$(TOP).v $$edit \
	        --out-def $(SPARE_PLAN_BAD)/$$case.def --out-netlist $(SPARE_PLAN_BAD)/$$case.v || exit 1; \
	    if python3 eco/plan_spares.py --def $(SPARE_PLAN_BAD)/$$case.def --netlist $(SPARE_PLAN_BAD)/$$case.v \
	            --arrivals $(BUILD)/final/arrivals.tsv $(SETTINGS_ARGS) $(ECO_LEFS) $$extra --out $(SPARE_PLAN_BAD)/$$case \
	            > $(SPARE_PLAN_BAD)/$$case.txt; then \
	        echo "the metal plan took the bad base $$case"; exit 1; \
	    fi; \
	done
	@while read -r case fault; do \
	    grep -qF -- "$$fault" $(SPARE_PLAN_BAD)/$$case.txt || { echo "the metal plan missed on $$case: $$fault"; exit 1; }; \
	done < $(SPARES_CASE)/expected_plan_faults.txt
	@echo "the metal plan refused all $$(cut -d' ' -f1 $(SPARES_CASE)/expected_plan_faults.txt | sort -u | wc -l) bad bases for the expected reasons"

m1-checks: check-m1-changes check-eco-m1-changes test-check-metal-changes test-spare-plan

# METAL REVISION SIGN-OFF
# Each metal revision's layout is held to the floorplan, scan and clock targets of its base, with
# the spares that the plan wired left out of the spare rules. Its netlist is shifted through every
# chain and simulated from an unknown state, its views are written and checked, and the sign-off
# command judges it against its base with the patched RTL as the reference.
M1_SIGNOFF_OUT ?= build/signoff-sfb_m1
ECO_M1_SIGNOFF_OUT ?= build/signoff-sfb_eco_m1
.PHONY: m1-signoff eco-m1-signoff check-m1-routed check-eco-m1-routed check-m1-clock-tree check-eco-m1-clock-tree \
    m1-project-checks eco-m1-project-checks m1-handoff eco-m1-handoff

check-m1-routed: $(M1_DB)
	python3 scripts/check_floorplan.py --def $(M1_BUILD)/final/$(TOP).def --chains $(M1_BUILD)/scan_stitch/chains.txt \
	    $(SETTINGS_ARGS) --taps $(TAPS) --used-spares $(M1_BUILD)/final/plan.json
check-eco-m1-routed: $(ECO_M1_DB)
	python3 scripts/check_floorplan.py --def $(ECO_M1_BUILD)/final/$(TOP).def --chains $(ECO_M1_BUILD)/scan_stitch/chains.txt \
	    --pin-order eco/pin_order.txt $(SETTINGS_ARGS) --taps $(TAPS) --used-spares $(ECO_M1_BUILD)/final/plan.json

# $(call clock_arrivals,BUILD) writes BUILD/final/arrivals.tsv and the tree's cells.
define clock_arrivals
	@FLOW_BUILD=$(1) FLOW_CLOCK_STAGE=final FLOW_CLOCK_ARRIVALS=$(1)/final/arrivals.tsv FLOW_CLOCK_CELLS=$(1)/final/clock_cells.tsv \
	    $(call layout,flow/clock_arrivals.tcl) > $(1)/final/arrivals.log 2>&1 \
	    || (tail -20 $(1)/final/arrivals.log; rm -f $(1)/final/arrivals.tsv; exit 1)
endef
$(M1_BUILD)/final/arrivals.tsv: $(M1_DB) flow/clock_arrivals.tcl
	$(call clock_arrivals,$(M1_BUILD))
$(ECO_M1_BUILD)/final/arrivals.tsv: $(ECO_M1_DB) flow/clock_arrivals.tcl
	$(call clock_arrivals,$(ECO_M1_BUILD))
check-m1-clock-tree: $(M1_BUILD)/final/arrivals.tsv
	python3 scripts/check_clock_tree.py --verbose $< --cells $(M1_BUILD)/final/clock_cells.tsv $(SETTINGS_ARGS)
check-eco-m1-clock-tree: $(ECO_M1_BUILD)/final/arrivals.tsv
	python3 scripts/check_clock_tree.py --verbose $< --cells $(ECO_M1_BUILD)/final/clock_cells.tsv $(SETTINGS_ARGS)

# The mask list of each metal revision against its base
.PHONY: m1-masks eco-m1-masks
m1-masks: $(GDS) $(M1_GDS)
	$(call mask_list,$(GDS),$(M1_GDS),$(M1_BUILD)/masks)
eco-m1-masks: $(ECO_GDS) $(ECO_M1_GDS)
	$(call mask_list,$(ECO_GDS),$(ECO_M1_GDS),$(ECO_M1_BUILD)/masks)

m1-project-checks: m1 check-m1-routed check-m1-clock-tree check-m1-changes test-check-metal-changes test-spare-plan \
    m1-masks test-mask-list-fails
	$(MAKE) --no-print-directory CHECKS_LAYOUT=$(M1_BUILD) CHECKS=build/checks-m1 SCAN_STAGE=final XCHECK_STAGE=final \
	    scan-shift xcheck-netlist
eco-m1-project-checks: eco-m1 check-eco-m1-routed check-eco-m1-clock-tree check-eco-m1-changes eco-m1-masks
	$(MAKE) --no-print-directory CHECKS_LAYOUT=$(ECO_M1_BUILD) CHECKS=build/checks-eco-m1 SCAN_STAGE=final XCHECK_STAGE=final \
	    scan-shift xcheck-netlist

m1-handoff: $(M1_GDS) flow/handoff.tcl
	$(call handoff_views,$(M1_BUILD),constraints/func.sdc)
	$(call check_handoff,$(M1_BUILD),constraints/func.sdc)
	$(call check_timing_model,$(M1_BUILD),constraints/func.sdc)
eco-m1-handoff: $(ECO_M1_GDS) flow/handoff.tcl
	$(call handoff_views,$(ECO_M1_BUILD),constraints/eco/func.sdc)
	$(call check_handoff,$(ECO_M1_BUILD),constraints/eco/func.sdc)
	$(call check_timing_model,$(ECO_M1_BUILD),constraints/eco/func.sdc)

m1-signoff: m1-synth m1-project-checks m1-handoff
	signoff run signoff/sfb_m1.toml --out $(M1_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
eco-m1-signoff: m1-synth eco-m1-project-checks eco-m1-handoff
	signoff run signoff/sfb_eco_m1.toml --out $(ECO_M1_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# MASK LIST
# The GDS layers that differ between a base layout and its metal revision, found by an XOR of
# every layer of both flat layouts. Only the metal and via layers up to Metal5 may differ, and at
# least one must. The flow's map names only the routing layers, so the kit's layer properties name
# the others.
MASK_LAYERS := Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
MASK_MAPS := --map $(PLATFORM)/sg13g2.map --map $(PLATFORM)/sg13g2.lyp
MASK_THREADS := 4
mask_list_run = mkdir -p $(3) && $(PYTHON_EXE) scripts/mask_list.py --base $(1) --revision $(2) $(MASK_MAPS) \
    --allowed $(MASK_LAYERS) --threads $(MASK_THREADS) --out $(3)/mask_list.tsv > $(3)/mask_list.txt 2>&1

# $(call mask_list,BASE_GDS,REVISION_GDS,OUT_FOLDER) writes the table and the log into OUT_FOLDER.
define mask_list
	@$(call mask_list_run,$(1),$(2),$(3)); status=$$?; cat $(3)/mask_list.txt; exit $$status
endef

# The mask list must refuse the ECO revision against its base, because the moved port buffers
# change front-end layers, and name each of them.
MASK_CASE := tests/cases/masks
MASK_BAD := $(ECO_BUILD)/mask-list-bad
.PHONY: test-mask-list-fails
test-mask-list-fails: $(GDS) $(ECO_GDS)
	@if $(call mask_list_run,$(GDS),$(ECO_GDS),$(MASK_BAD)); then \
	    cat $(MASK_BAD)/mask_list.txt; echo "the mask list passed the ECO revision"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qxF -- "$$fault" $(MASK_BAD)/mask_list.txt || { echo "the mask list missed: $$fault"; exit 1; }; \
	done < $(MASK_CASE)/expected_faults.txt
	@[ "$$(grep -c '^FAIL' $(MASK_BAD)/mask_list.txt)" = "$$(wc -l < $(MASK_CASE)/expected_faults.txt)" ] \
	    || { echo "the mask list failed on a layer that was not expected"; exit 1; }
	@echo "the mask list refused the ECO revision for all $$(wc -l < $(MASK_CASE)/expected_faults.txt) front-end layers"

# HAND-OFF CHECKS
# The views are read as a top level reads them: the abstract and one corner's model in a top of
# one instance, a session a corner, with the project's port budgets moved by the reference
# arrivals that come with the views. The abstract is held to the final DEF and to the top's
# supply layers, and the top to positive slack at every corner.
# Each timing view of the level, functional or shift, is read at the top and held to the block.
HANDOFF_CORNERS := $(TIMING_VIEWS)
MODEL_CORNERS := $(TIMING_VIEWS)
HANDOFF_TECH := $(PLATFORM)/lef/sg13g2_tech.lef
HANDOFF_TIMEOUT := timeout 900

# $(call handoff_session,BUILD,SDC,CHECK,VIEW,SCRIPT,OUTPUT) runs one session into OUTPUT, and
# fails on a view or a constraint that did not load cleanly. VIEW is a timing view, a corner or
# shift_CORNER, and a shift view reads the shift constraints in place of SDC.
define handoff_session
FLOW_BUILD=$(1) FLOW_HANDOFF_SDC=$(2) FLOW_HANDOFF_CHECK=$(3) FLOW_HANDOFF_VIEW=$(4) FLOW_HANDOFF_OUT=$(6) \
    $(HANDOFF_TIMEOUT) $(call layout,$(5)) > $(6)/$(3)_$(4).log 2>&1 || { tail -20 $(6)/$(3)_$(4).log; exit 1; }; \
    ! grep -E '^\[(WARNING|ERROR)' $(6)/$(3)_$(4).log || exit 1
endef

handoff_ready = test -f $(1)/handoff/$(TOP)_slow_arrivals.txt || { echo "no hand-off views in $(1)/handoff"; exit 1; }

# $(call check_handoff,BUILD,SDC)
define check_handoff
	@$(call handoff_ready,$(1))
	@mkdir -p $(1)/handoff_check
	@for view in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,$(1),$(2),budgets,$$view,flow/handoff_top.tcl,$(1)/handoff_check); \
	done
	python3 scripts/check_handoff.py --lef $(1)/handoff/$(TOP).lef --def $(1)/final/$(TOP).def --tech $(HANDOFF_TECH) \
	    --models $(foreach view,$(HANDOFF_CORNERS),$(view)=$(1)/handoff/$(TOP)_$(view).lib) \
	    --paths $(foreach view,$(HANDOFF_CORNERS),$(view)=$(1)/handoff_check/top_$(view).json)
endef

# $(call check_timing_model,BUILD,SDC): the block and its model, each corner in sessions of their
# own, under the constraints that the model was written from.
define check_timing_model
	@$(call handoff_ready,$(1))
	@mkdir -p $(1)/handoff_check
	@for view in $(MODEL_CORNERS); do \
	    $(call handoff_session,$(1),$(2),block,$$view,flow/handoff_block.tcl,$(1)/handoff_check); \
	    $(call handoff_session,$(1),$(2),model,$$view,flow/handoff_top.tcl,$(1)/handoff_check); \
	done
	python3 scripts/check_timing_model.py --block $(1)/handoff_check --model $(1)/handoff_check \
	    --corners $(MODEL_CORNERS) --table $(1)/handoff_check/model_figures.tsv
endef

.PHONY: check-handoff check-eco-handoff check-timing-model check-eco-timing-model test-check-handoff test-check-timing-model

# Each revision's views, written afresh and held to the block, as part of its sign-off.
.PHONY: handoff-checks eco-handoff-checks
handoff-checks: handoff
	$(MAKE) --no-print-directory check-handoff check-timing-model test-check-handoff test-check-timing-model
eco-handoff-checks: eco-handoff
	$(MAKE) --no-print-directory check-eco-handoff check-eco-timing-model

check-handoff:
	$(call check_handoff,$(BUILD),constraints/func.sdc)
check-eco-handoff:
	$(call check_handoff,$(ECO_BUILD),constraints/eco/func.sdc)
check-timing-model:
	$(call check_timing_model,$(BUILD),constraints/func.sdc)
check-eco-timing-model:
	$(call check_timing_model,$(ECO_BUILD),constraints/eco/func.sdc)

# $(call edit_model,VIEW,PIN,TIMING_TYPE,NS,CHECK,OUTPUT) copies the model of a timing view into
# OUTPUT with every value of one arc moved by NS, and reads the copy in a top session of CHECK.
define edit_model
	@$(call handoff_ready,$(BUILD))
	@rm -rf $(6) && mkdir -p $(6)
	@python3 $(HANDOFF_CASE)/edit_arc.py $(BUILD)/handoff/$(TOP)_$(1).lib $(6)/$(TOP)_$(1).lib \
	    --pin $(2) --timing-type $(3) --add-ns $(4)
	@FLOW_HANDOFF_MODEL=$(6)/$(TOP)_$(1).lib \
	    $(call handoff_session,$(BUILD),constraints/func.sdc,$(5),$(1),flow/handoff_top.tcl,$(6))
endef

# $(call fails_once,REPORT,FAULT,CHECK): REPORT of a check that failed must hold a line that
# matches FAULT, an extended regular expression, and no other fault.
define fails_once
	@grep '^FAIL' $(1)
	@grep -Eq -- "$(2)" $(1) || { echo "$(3) missed the edited arc"; exit 1; }
	@[ "$$(grep -c '^FAIL' $(1))" = 1 ] || { echo "$(3) failed another port"; exit 1; }
endef

# The hand-off check must reject an abstract whose pins and supplies break its rules, a model
# that lacks a pin and a top level with negative slack, each for its own reason. Where the level
# has shift models, it must also fail on a top that reads the fast shift model with the hold arc
# at scan_in[0] 1 ns later, at that port alone.
HANDOFF_CASE := tests/cases/handoff
define rejects_late_hold
	$(call edit_model,$(1),$(2),hold_rising,1.0,budgets,$(BUILD)/handoff_check/late_hold)
	@if python3 scripts/check_handoff.py --lef $(BUILD)/handoff/$(TOP).lef --def $(BUILD)/final/$(TOP).def \
	        --tech $(HANDOFF_TECH) --models $(1)=$(BUILD)/handoff_check/late_hold/$(TOP)_$(1).lib \
	        --paths $(1)=$(BUILD)/handoff_check/late_hold/top_$(1).json > $(BUILD)/handoff_check/late_hold/check.txt; then \
	    echo "check_handoff passed a top that misses hold at $(2)"; exit 1; \
	fi
	$(call fails_once,$(BUILD)/handoff_check/late_hold/check.txt,^FAIL $(1): hold slack -[0-9.]+ ns at port $(3)$$,check_handoff)
	@echo "check_handoff rejected the $(1) model with a late hold arc at $(2)"
endef
test-check-handoff:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_handoff.py --lef $(HANDOFF_CASE)/bad_abstract.lef --def $(HANDOFF_CASE)/bad_block.def \
	        --tech $(HANDOFF_TECH) --models slow=$(HANDOFF_CASE)/bad_model.lib \
	        --paths slow=$(HANDOFF_CASE)/bad_top_paths.json > $(BUILD)/check_handoff_bad.txt; then \
	    echo "check_handoff passed views that break its rules"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qxF -- "$$fault" $(BUILD)/check_handoff_bad.txt || { echo "check_handoff missed: $$fault"; exit 1; }; \
	done < $(HANDOFF_CASE)/expected_faults.txt
	@[ "$$(grep -c '^FAIL' $(BUILD)/check_handoff_bad.txt)" = "$$(wc -l < $(HANDOFF_CASE)/expected_faults.txt)" ] \
	    || { echo "check_handoff failed for a reason that was not expected"; exit 1; }
	@echo "check_handoff rejected the bad views for all $$(wc -l < $(HANDOFF_CASE)/expected_faults.txt) expected reasons"
	$(if $(SHIFT_MODELS),$(call rejects_late_hold,shift_fast,scan_in[0],scan_in\[0\]))

# The model check must fail on a copy of the fast model whose setup arc at in_valid is 0.1 ns
# later, and on that port alone. Where the level has shift models, the same holds for the setup
# arc at scan_in[0] in the slow shift model. The unedited shift models differ from the block by up
# to 5.2 ps, so the reported difference must lie within 6 ps of the edit.
EDITED_MODEL := $(BUILD)/handoff_check/edited
define rejects_late_setup
	$(call edit_model,$(1),$(2),setup_rising,0.1,model,$(EDITED_MODEL)/$(1))
	@if python3 scripts/check_timing_model.py --block $(BUILD)/handoff_check --model $(EDITED_MODEL)/$(1) --corners $(1) \
	        > $(EDITED_MODEL)/$(1)/check.txt; then \
	    echo "check_timing_model passed a model with an edited arc"; exit 1; \
	fi
	$(call fails_once,$(EDITED_MODEL)/$(1)/check.txt,^FAIL $(1): $(3) setup of the model differs from the block's by \+(9[4-9]|10[0-6])\.[0-9] ps,check_timing_model)
	@echo "check_timing_model rejected the edited arc at $(2) in the $(1) model"
endef
test-check-timing-model: check-timing-model
	$(call rejects_late_setup,fast,in_valid,in_valid)
	$(if $(SHIFT_MODELS),$(call rejects_late_setup,shift_slow,scan_in[0],scan_in\[0\]))

# ABSTRACT OF A LEVEL
# A speed grade is a drop-in for its reference level, so its abstract holds the reference's:
# the same outline and pins, every pin shape where the reference has it, the supply straps
# included. The obstructions follow the routing and are not compared. The ECO revision is held
# to the reference's ECO revision. The reference's views are written first where they are missing.
ABSTRACT_REFERENCE_sfb_135 := sfb
ABSTRACT_REFERENCE := build/$(ABSTRACT_REFERENCE_$(DESIGN))
ABSTRACT_CASE := tests/cases/abstract
ABSTRACT_CHECK := $(BUILD)/abstract_check
.PHONY: check-abstract check-eco-abstract test-check-abstract-fails test-check-abstract-moved
check-abstract:
	@test -n "$(ABSTRACT_REFERENCE_$(DESIGN))" || { echo "$(DESIGN) has no reference level"; exit 1; }
	@test -f $(ABSTRACT_REFERENCE)/handoff/$(TOP).lef \
	    || $(MAKE) --no-print-directory DESIGN=$(ABSTRACT_REFERENCE_$(DESIGN)) handoff
	python3 scripts/check_abstract.py --reference $(ABSTRACT_REFERENCE)/handoff/$(TOP).lef \
	    --abstract $(BUILD)/handoff/$(TOP).lef
check-eco-abstract:
	@test -n "$(ABSTRACT_REFERENCE_$(DESIGN))" || { echo "$(DESIGN) has no reference level"; exit 1; }
	@test -f $(ABSTRACT_REFERENCE)_eco/handoff/$(TOP).lef \
	    || $(MAKE) --no-print-directory DESIGN=$(ABSTRACT_REFERENCE_$(DESIGN)) eco-handoff
	python3 scripts/check_abstract.py --reference $(ABSTRACT_REFERENCE)_eco/handoff/$(TOP).lef \
	    --abstract $(ECO_BUILD)/handoff/$(TOP).lef

# The abstract check must pass the reference of its cases, and reject a copy with out_data[3] one
# pin pitch east and a copy without scan_in[0], each for its own reason.
test-check-abstract-fails:
	@rm -rf $(ABSTRACT_CHECK)/cases && mkdir -p $(ABSTRACT_CHECK)/cases
	@python3 scripts/check_abstract.py --reference $(ABSTRACT_CASE)/reference.lef --abstract $(ABSTRACT_CASE)/reference.lef \
	    > $(ABSTRACT_CHECK)/cases/reference.txt || { cat $(ABSTRACT_CHECK)/cases/reference.txt; \
	    echo "check_abstract failed the reference of its cases"; exit 1; }
	@for case in moved_pin missing_pin; do \
	    if python3 scripts/check_abstract.py --reference $(ABSTRACT_CASE)/reference.lef --abstract $(ABSTRACT_CASE)/$$case.lef \
	            > $(ABSTRACT_CHECK)/cases/$$case.txt; then \
	        echo "check_abstract passed $(ABSTRACT_CASE)/$$case.lef"; exit 1; \
	    fi; \
	    grep -q '^FAIL' $(ABSTRACT_CHECK)/cases/$$case.txt || { echo "check_abstract gave no reason for $$case"; exit 1; }; \
	done
	@cat $(ABSTRACT_CHECK)/cases/moved_pin.txt $(ABSTRACT_CHECK)/cases/missing_pin.txt > $(ABSTRACT_CHECK)/cases/bad.txt
	@while read -r fault; do \
	    grep -qxF -- "$$fault" $(ABSTRACT_CHECK)/cases/bad.txt || { echo "check_abstract missed: $$fault"; exit 1; }; \
	done < $(ABSTRACT_CASE)/expected_faults.txt
	@[ "$$(grep -c '^FAIL' $(ABSTRACT_CHECK)/cases/bad.txt)" = "$$(wc -l < $(ABSTRACT_CASE)/expected_faults.txt)" ] \
	    || { echo "check_abstract failed for a reason that was not expected"; exit 1; }
	@echo "check_abstract rejected the bad abstracts for all $$(wc -l < $(ABSTRACT_CASE)/expected_faults.txt) expected reasons"

# The abstract check must fail on a copy of this level's abstract with one pin moved by a pin
# pitch along its edge, and on that pin alone.
ABSTRACT_MOVED := $(ABSTRACT_CHECK)/moved
ABSTRACT_MOVED_PIN := out_data[3]
test-check-abstract-moved:
	@rm -rf $(ABSTRACT_MOVED) && mkdir -p $(ABSTRACT_MOVED)
	@python3 $(ABSTRACT_CASE)/move_pin.py $(BUILD)/handoff/$(TOP).lef $(ABSTRACT_MOVED)/$(TOP).lef \
	    --pin '$(ABSTRACT_MOVED_PIN)' --distance 9.6
	@if python3 scripts/check_abstract.py --reference $(BUILD)/handoff/$(TOP).lef --abstract $(ABSTRACT_MOVED)/$(TOP).lef \
	        > $(ABSTRACT_MOVED)/check.txt; then \
	    echo "check_abstract passed an abstract with $(ABSTRACT_MOVED_PIN) moved"; exit 1; \
	fi
	@grep '^FAIL' $(ABSTRACT_MOVED)/check.txt || { cat $(ABSTRACT_MOVED)/check.txt; exit 1; }
	@grep -qF 'FAIL pin $(ABSTRACT_MOVED_PIN) on Metal2 moved by (9.6, 0) um from' $(ABSTRACT_MOVED)/check.txt \
	    || { echo "check_abstract missed the move of $(ABSTRACT_MOVED_PIN)"; exit 1; }
	@[ "$$(grep -c '^FAIL' $(ABSTRACT_MOVED)/check.txt)" = 1 ] || { echo "check_abstract failed another pin"; exit 1; }
	@echo "check_abstract rejected the abstract with $(ABSTRACT_MOVED_PIN) moved, and no other pin"

clean:
	rm -rf $(BUILD)

# STATUS BENCH
# The status bench on the base RTL as revision 0, and on the metal revisions' patched copy of the
# RTL as revision 1. Both must pass every case.
STATUS_BENCH := tb/sfb_tb_pkg.sv tb/sfb_status_tb.sv
STATUS_CASES := drop sticky clear transfer strobe resets first_access
STATUS_FOLDER = $(CHECKS)/status-bench
STATUS_BAD_FOLDER = $(CHECKS)/status-bench-bad

.PHONY: status-bench test-status-bench-fails
status-bench: $(M1_RTL_MARK)
	@rm -rf $(STATUS_FOLDER) && mkdir -p $(STATUS_FOLDER)/base $(STATUS_FOLDER)/metal
	$(call checks_simulate,$(STATUS_FOLDER)/base,sfb_status_tb,+test=all +revision=0 -I rtl $(CHECKS_RTL) $(STATUS_BENCH))
	$(call checks_simulate,$(STATUS_FOLDER)/metal,sfb_status_tb,+test=all +revision=1 -I $(M1_RTL) $(M1_SOURCES) $(STATUS_BENCH))
	@for run in base metal; do \
	    log=$(STATUS_FOLDER)/$$run/sim.log; \
	    echo "$$run:"; grep -E '^(STATUS|BENCH)' $$log || tail -20 $$log; \
	    [ "$$(cat $(STATUS_FOLDER)/$$run/exit.txt)" = 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] \
	        && ! grep -q '^BENCH FAIL' $$log || { echo "the status bench failed on the $$run RTL"; exit 1; }; \
	    [ "$$(grep -c '^STATUS case' $$log)" = $(words $(STATUS_CASES)) ] || { echo "$$run: not every case ran"; exit 1; }; \
	done

# The bench must fail on the base RTL taken as revision 1, in the bit 9 checks of every case and
# in bits 31:28, and for no other reason.
test-status-bench-fails:
	@rm -rf $(STATUS_BAD_FOLDER) && mkdir -p $(STATUS_BAD_FOLDER)
	$(call checks_simulate,$(STATUS_BAD_FOLDER),sfb_status_tb,+test=all +revision=1 -I rtl $(CHECKS_RTL) $(STATUS_BENCH))
	@log=$(STATUS_BAD_FOLDER)/sim.log; \
	grep '^STATUS case' $$log; \
	[ "$$(cat $(STATUS_BAD_FOLDER)/exit.txt)" != 0 ] || { echo "the bench passed the base RTL as revision 1"; exit 1; }; \
	[ "$$(grep -c '^STATUS case' $$log)" = $(words $(STATUS_CASES)) ] || { echo "the bench did not reach every case"; exit 1; }; \
	for case in $(STATUS_CASES); do \
	    grep -q "^BENCH FAIL $$case: .*: bit 9 reads 0, expected 1$$" $$log || { echo "$$case: no failure of bit 9"; exit 1; }; \
	    grep -q "^BENCH FAIL $$case: .*: bits 31:28 read 0, expected 1$$" $$log || { echo "$$case: no failure of bits 31:28"; exit 1; }; \
	done; \
	! grep '^BENCH FAIL' $$log | grep -v -e ': bit 9 reads 0, expected 1$$' -e ': bits 31:28 read 0, expected 1$$' \
	    -e '^BENCH FAIL [0-9]* checks failed$$' || { echo "the bench failed for another reason"; exit 1; }; \
	echo "the status bench rejected the base RTL as revision 1 in every case, with $$(grep -c ': bit 9 reads' $$log)" \
	    "failures of bit 9 and $$(grep -c ': bits 31:28 read' $$log) of bits 31:28 and no other"

# SCHEDULER CASES
# Seventeen cases of the node scheduler, for the locked testbench: a node's rounds claimed before
# its samples can arrive (at a start, at a superframe boundary and at a swap to the same plan), a
# swap away from a plan whose level two never started, starts at the carriers' rate (two nodes
# whose rounds never meet, and a node and a wide carrier that never meet; two and seven nodes on
# one phase, node after node and then bin by bin; seven with a wide carrier on one phase, in one
# order and in a new order each period; four and seven on one phase with a wide carrier that
# starts later on a phase inside their burst; three on phases of their own; and two nodes with a
# wide carrier that starts last, on each coarse bin in turn), and two nodes with different bins
# due in the same level-one slot, the higher index at the lower lead. sched-cases writes them
# again into a scratch folder and compares them with the committed files, at the level's tap
# count.
# sched-bench runs each on the RTL of the level, four at a time with make -j4, with
# SCHED_PLUSARGS added to every run (+max_failures=N to go on past the first failure).
SCHED_CASES := start_rate boundary same_plan start_full swap_unstarted swap_unstarted_node \
    latency_nodes start_phase start_unrelated start_wide start_pair start_seven latency_wide \
    start_seven_wide start_wide_late start_seven_late due_order
# latency_nodes and latency_wide run as latency tests, which measure from the marked sample against
# 52 cycles
SCHED_TEST_latency_nodes := latency
SCHED_TEST_latency_wide := latency
SCHED_CASE_FOLDER := $(patsubst tests/cases/%,%/,$(filter-out tests/cases,$(CASES)))sched
SCHED_FOLDER = $(CHECKS)/sched-bench
SCHED_SCRATCH = $(CHECKS)/sched-cases
SCHED_PLUSARGS ?=

.PHONY: sched-cases sched-bench $(addprefix sched-bench-,$(SCHED_CASES))
sched-cases:
	@rm -rf $(SCHED_SCRATCH) && mkdir -p $(SCHED_SCRATCH)
	@cd model && python3 gen_sched_cases.py --taps $(TAPS) --out $(abspath $(SCHED_SCRATCH))
	@for case in $(SCHED_CASES); do for kind in stim expect; do \
	    cmp $(SCHED_SCRATCH)/$$case.$$kind.hex tests/cases/$(SCHED_CASE_FOLDER)/$$case.$$kind.hex || exit 1; \
	done; done
	@echo "the $(words $(SCHED_CASES)) scheduler cases in tests/cases/$(SCHED_CASE_FOLDER) regenerate byte for byte"

$(addprefix sched-bench-,$(SCHED_CASES)): sched-bench-%:
	@rm -rf $(SCHED_FOLDER)/$* && mkdir -p $(SCHED_FOLDER)/$*
	$(call checks_simulate,$(SCHED_FOLDER)/$*,sfb_tb,+test=$(or $(SCHED_TEST_$*),sched_$*) +case=$(SCHED_CASE_FOLDER)/$* $(SCHED_PLUSARGS) -I rtl $(CHECKS_RTL) tb/sfb_tb_pkg.sv tb/sfb_tb.sv)

sched-bench: $(addprefix sched-bench-,$(SCHED_CASES))
	@failed=0; for case in $(SCHED_CASES); do \
	    log=$(SCHED_FOLDER)/$$case/sim.log; \
	    line=$$(grep -m1 -E '^BENCH (FAIL|PASS)' $$log || tail -1 $$log); \
	    printf '%-20s %6ss  %s\n' $$case "$$(tail -1 $(SCHED_FOLDER)/$$case/runtime.txt)" "$$line"; \
	    [ "$$(cat $(SCHED_FOLDER)/$$case/exit.txt)" = 0 ] && grep -qx 'BENCH PASS' $$log || failed=$$((failed + 1)); \
	done; \
	[ $$failed = 0 ] || { echo "$$failed of $(words $(SCHED_CASES)) scheduler cases failed"; exit 1; }

# RELEASE RECORD
# A release record lists the size and SHA-256 of every hand-off view that the release run wrote,
# and compares the views of revisions that a release keeps with an earlier record's table.
# make handoff-table HANDOFF_REVISIONS="sfb sfb_eco" prints the table;
# make handoff-same HANDOFF_RECORD=runs/NAME.rst HANDOFF_REVISIONS="..." compares.
HANDOFF_REVISIONS ?= sfb sfb_eco
HANDOFF_RECORD ?=
.PHONY: handoff-table handoff-same test-handoff-table-fails
handoff-table:
	@python3 scripts/handoff_table.py --build $(BUILD) $(HANDOFF_REVISIONS)
handoff-same:
	@test -n "$(HANDOFF_RECORD)" || { echo "name the earlier record: HANDOFF_RECORD=runs/NAME.rst"; exit 1; }
	python3 scripts/handoff_table.py --build $(BUILD) --against $(HANDOFF_RECORD) --same $(HANDOFF_REVISIONS)

# The comparison must refuse an edited view, a missing view and a revision that the record does not
# list, and pass the revision whose view is the record's.
TABLE_CASE := tests/cases/handoff_table
test-handoff-table-fails:
	@mkdir -p $(BUILD)/handoff-table-bad
	@if python3 scripts/handoff_table.py --build $(TABLE_CASE)/views --against $(TABLE_CASE)/record.rst \
	    --same good bad short absent > $(BUILD)/handoff-table-bad/check.txt; then \
	    cat $(BUILD)/handoff-table-bad/check.txt; echo "the comparison passed the bad views"; exit 1; \
	fi
	@while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/handoff-table-bad/check.txt || { echo "the comparison missed: $$fault"; exit 1; }; \
	done < $(TABLE_CASE)/expected_faults.txt
	@[ "$$(grep -c '^FAIL' $(BUILD)/handoff-table-bad/check.txt)" = "$$(wc -l < $(TABLE_CASE)/expected_faults.txt)" ] \
	    || { echo "the comparison failed a view that was not expected"; exit 1; }
	@grep -qx 'good: 1 of 1 views equal the record' $(BUILD)/handoff-table-bad/check.txt \
	    || { echo "the comparison did not pass the good view"; exit 1; }
	@echo "the comparison refused all $$(wc -l < $(TABLE_CASE)/expected_faults.txt) bad views and passed the good one"

include ci.mk
