POPPY ?= poppy
CHECKS ?= build/checks
CHECKS_LAYOUT ?= $(BUILD)
SCAN_STAGE ?= scan_stitch
XCHECK_STAGE ?= synth

.PHONY: scan-shift xcheck-rtl xcheck-netlist test-scan-shift-fails test-xcheck-fails

# MODELS
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MODELS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

# $(call checks_simulate,FOLDER,BENCH_TOP,FILES) runs one four-state simulation on one thread, from
# an unknown start, into FOLDER/sim.log. Netlists run with the kit's cell models and without
# their timing. The RTL elaborates at the level's tap count.
define checks_simulate
	@/usr/bin/time -f %e -o $(1)/runtime.txt $(POPPY) sim --top $(2) --timescale 1ns/1ps -nospecify \
	    +define+FUNCTIONAL +define+SFB_TAPS=$(TAPS) $(addprefix +define+,$(SFB_DEFINES)) --threads 1 --build-threads 1 $(3) $(CHECKS_MODELS) \
	    > $(1)/sim.log 2>&1; echo $$? > $(1)/exit.txt
endef

# $(call checks_netlist,FOLDER,STAGE) copies a stage's netlist, or its layout and the chain report,
# into FOLDER and writes FOLDER/woad_sfb.v. The layout flow may rebuild its folder at any time,
# so the copies are compared with their sources once taken.
define checks_netlist
	@rm -rf $(1) && mkdir -p $(1)/$(2)
	@if [ "$(2)" = synth ]; then \
	    cp $(CHECKS_LAYOUT)/synth/$(TOP).v $(1)/$(TOP).v && cmp -s $(CHECKS_LAYOUT)/synth/$(TOP).v $(1)/$(TOP).v; \
	else \
	    cp $(CHECKS_LAYOUT)/$(2)/$(TOP).odb $(1)/$(2)/ && cp $(CHECKS_LAYOUT)/scan_stitch/chains.txt $(1)/ && \
	    cmp -s $(CHECKS_LAYOUT)/$(2)/$(TOP).odb $(1)/$(2)/$(TOP).odb && \
	    cmp -s $(CHECKS_LAYOUT)/scan_stitch/chains.txt $(1)/chains.txt; \
	fi || { echo "$(2) of $(CHECKS_LAYOUT) is missing or changed while it was copied"; exit 1; }
	@if [ "$(2)" != synth ]; then \
	    FLOW_BUILD=$(1) FLOW_NETLIST_STAGE=$(2) FLOW_NETLIST=$(1)/$(TOP).v $(LAYPNR) -exit flow/netlist.tcl \
	        > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }; \
	fi
endef

# SCAN SHIFT
# Every chain of a stage after stitching, shifted in shift mode, against the chain report.
SCAN_FOLDER = $(CHECKS)/scan
scan-shift:
	$(call checks_netlist,$(SCAN_FOLDER),$(SCAN_STAGE))
	@python3 tests/scan/chain_lengths.py $(SCAN_FOLDER)/chains.txt > $(SCAN_FOLDER)/lengths.f
	$(call checks_simulate,$(SCAN_FOLDER),scan_shift_tb,-f $(SCAN_FOLDER)/lengths.f tests/scan/scan_shift_tb.sv $(SCAN_FOLDER)/$(TOP).v)
	@grep '^SCAN' $(SCAN_FOLDER)/sim.log || tail -20 $(SCAN_FOLDER)/sim.log
	@[ "$$(cat $(SCAN_FOLDER)/exit.txt)" = 0 ] && grep -q '^SCAN PASS' $(SCAN_FOLDER)/sim.log

# The shift must fail on a netlist whose chain 4 starts from a constant (at its port buffer, or at
# its first flop where the port has none), and on a chain report that leaves out the first flop of
# chain 6. The report check must refuse a report whose chain 2 gives a length other than the flops
# it lists.
SCAN_BAD_FOLDER = $(CHECKS)/scan-bad
test-scan-shift-fails:
	$(call checks_netlist,$(SCAN_BAD_FOLDER),$(SCAN_STAGE))
	@grep -Eq "\.(A|SCD)\(scan_in\[4\]\)" $(SCAN_BAD_FOLDER)/$(TOP).v || { echo "no chain 4 head to break"; exit 1; }
	@sed -i -E "s/\.(A|SCD)\(scan_in\[4\]\)/.\1(1'b0)/" $(SCAN_BAD_FOLDER)/$(TOP).v
	@awk '$$1 == "chain" && $$2 == 6 { $$4 = $$4 - 1; print; drop = 1; next } drop { drop = 0; next } { print }' \
	    $(SCAN_BAD_FOLDER)/chains.txt > $(SCAN_BAD_FOLDER)/short_chains.txt
	@python3 tests/scan/chain_lengths.py $(SCAN_BAD_FOLDER)/short_chains.txt > $(SCAN_BAD_FOLDER)/lengths.f
	$(call checks_simulate,$(SCAN_BAD_FOLDER),scan_shift_tb,-f $(SCAN_BAD_FOLDER)/lengths.f tests/scan/scan_shift_tb.sv $(SCAN_BAD_FOLDER)/$(TOP).v)
	@grep '^SCAN' $(SCAN_BAD_FOLDER)/sim.log
	@[ "$$(cat $(SCAN_BAD_FOLDER)/exit.txt)" != 0 ] || { echo "the shift passed a broken chain"; exit 1; }
	@[ "$$(grep -c '^SCAN chain' $(SCAN_BAD_FOLDER)/sim.log)" = 8 ] || { echo "the shift did not reach its checks"; exit 1; }
	@grep -q '^SCAN FAIL chain 4: its marker never came out' $(SCAN_BAD_FOLDER)/sim.log || { echo "missed the constant chain 4"; exit 1; }
	@grep -Eq '^SCAN FAIL chain 6: [0-9]+ flops shifted, the report gives' $(SCAN_BAD_FOLDER)/sim.log || { echo "missed the short report of chain 6"; exit 1; }
	@! grep -E '^SCAN FAIL chain [012357]:' $(SCAN_BAD_FOLDER)/sim.log || { echo "a good chain failed"; exit 1; }
	@awk '$$1 == "chain" && $$2 == 2 { $$4 = $$4 + 1 } { print }' $(SCAN_BAD_FOLDER)/chains.txt > $(SCAN_BAD_FOLDER)/long_chains.txt
	@! python3 tests/scan/chain_lengths.py $(SCAN_BAD_FOLDER)/long_chains.txt > /dev/null 2> $(SCAN_BAD_FOLDER)/report_check.txt \
	    || { echo "the report check passed a wrong length"; exit 1; }
	@cat $(SCAN_BAD_FOLDER)/report_check.txt
	@grep -q '^chain report: chain 2 gives length' $(SCAN_BAD_FOLDER)/report_check.txt
	@echo "the shift rejected both broken chains, and the report check the wrong length"

# FOUR-STATE RESET
# Control outputs known from the second edge after each reset's release, from an unknown start.
XCHECK_RTL_FOLDER = $(CHECKS)/xcheck-rtl
xcheck-rtl:
	@rm -rf $(XCHECK_RTL_FOLDER) && mkdir -p $(XCHECK_RTL_FOLDER)
	$(call checks_simulate,$(XCHECK_RTL_FOLDER),xcheck_tb,-I rtl $(CHECKS_RTL) tests/xcheck/xcheck_tb.sv)
	@grep '^XCHECK' $(XCHECK_RTL_FOLDER)/sim.log || tail -20 $(XCHECK_RTL_FOLDER)/sim.log
	@[ "$$(cat $(XCHECK_RTL_FOLDER)/exit.txt)" = 0 ] && grep -q '^XCHECK PASS' $(XCHECK_RTL_FOLDER)/sim.log

XCHECK_NETLIST_FOLDER = $(CHECKS)/xcheck-netlist
xcheck-netlist:
	$(call checks_netlist,$(XCHECK_NETLIST_FOLDER),$(XCHECK_STAGE))
	$(call checks_simulate,$(XCHECK_NETLIST_FOLDER),xcheck_tb,tests/xcheck/xcheck_tb.sv $(XCHECK_NETLIST_FOLDER)/$(TOP).v)
	@grep '^XCHECK' $(XCHECK_NETLIST_FOLDER)/sim.log || tail -20 $(XCHECK_NETLIST_FOLDER)/sim.log
	@[ "$$(cat $(XCHECK_NETLIST_FOLDER)/exit.txt)" = 0 ] && grep -q '^XCHECK PASS' $(XCHECK_NETLIST_FOLDER)/sim.log

# The check must fail when out_valid is forced to X for a cycle in the RTL, and ring_out_frame
# in the synthesized netlist, and for nothing else.
XCHECK_BAD_FOLDER = $(CHECKS)/xcheck-bad
test-xcheck-fails:
	@rm -rf $(XCHECK_BAD_FOLDER) && mkdir -p $(XCHECK_BAD_FOLDER)/rtl
	$(call checks_netlist,$(XCHECK_BAD_FOLDER)/netlist,synth)
	$(call checks_simulate,$(XCHECK_BAD_FOLDER)/rtl,xcheck_tb,+force_unknown=out_valid -I rtl $(CHECKS_RTL) tests/xcheck/xcheck_tb.sv)
	$(call checks_simulate,$(XCHECK_BAD_FOLDER)/netlist,xcheck_tb,+force_unknown=ring_out_frame tests/xcheck/xcheck_tb.sv $(XCHECK_BAD_FOLDER)/netlist/$(TOP).v)
	@for run in rtl:out_valid netlist:ring_out_frame; do \
	    folder=$(XCHECK_BAD_FOLDER)/$${run%%:*}; port=$${run##*:}; \
	    grep '^XCHECK FAIL' $$folder/sim.log; \
	    [ "$$(cat $$folder/exit.txt)" != 0 ] || { echo "$$run: the check passed an unknown $$port"; exit 1; }; \
	    grep -q "^XCHECK $$port samples [0-9]* unknown [1-9]" $$folder/sim.log || { echo "$$run: $$port not seen unknown"; exit 1; }; \
	    [ "$$(grep '^XCHECK FAIL' $$folder/sim.log | grep -vc -e "FAIL $$port unknown" -e 'FAIL 1 faults')" = 0 ] \
	        || { echo "$$run: failed for another reason"; exit 1; }; \
	done
	@echo "the check rejected the unknown out_valid and ring_out_frame"

# CLOCK GATE LOADS
# The bench's workload on the RTL with tb/sfb_gate_check.sv bound into the design, which counts
# the pulses of the clock gates and holds them to the model's loads. The clock gate cell runs as
# its functional model, and the gates file must be what the generator writes from the stimulus.
# Each level runs its own workload at its own tap count, in a folder of its own, against its
# cases' gates file or the one that the level names, written with the level's generator options.
GATE_CHECK ?= $(if $(filter sfb,$(DESIGN)),build/gate-check,build/gate-check-$(DESIGN))
GATE_RTL ?= rtl
GATE_BENCH := tb/sfb_tb_pkg.sv tb/sfb_tb.sv tb/sfb_gate_check.sv tb/sg13g2_slgcp_1.v
GATE_SRAM_MODELS := $(filter $(CHECKS_KIT)/sg13g2_sram/%,$(CHECKS_MODELS))
GATE_WORKLOAD := $(patsubst tests/cases/%,%,$(CASES)/workload)
GATE_LOADS := $(or $(GATE_LOADS_$(DESIGN)),$(CASES)/workload.gates.hex)
GATE_OPTIONS := $(GATE_OPTIONS_$(DESIGN))
GATE_RUN := +test=workload +case=$(GATE_WORKLOAD) +gates=$(GATE_LOADS) +period_ns=8.333

.PHONY: gate-check test-gate-check-fails

# $(call gate_simulate,FOLDER,RTL_FOLDER) runs the workload on the RTL files of RTL_FOLDER, on one
# thread and built on four, into FOLDER/sim.log.
define gate_simulate
	@/usr/bin/time -f %e -o $(1)/runtime.txt $(POPPY) sim --top sfb_tb --timescale 1ns/1ps --threads 1 --build-threads 4 \
	    +define+SFB_TAPS=$(TAPS) $(addprefix +define+,$(SFB_DEFINES)) -I $(2) $(patsubst rtl/%,$(2)/%,$(CHECKS_RTL)) $(GATE_BENCH) $(GATE_SRAM_MODELS) \
	    $(GATE_RUN) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit.txt
endef

gate-check:
	@rm -rf $(GATE_CHECK)/run && mkdir -p $(GATE_CHECK)/run/loads
	@python3 model/gate_loads.py --taps $(TAPS) $(GATE_OPTIONS) --case $(GATE_WORKLOAD) --out $(GATE_CHECK)/run/loads > /dev/null
	@cmp -s $(GATE_CHECK)/run/loads/workload.gates.hex $(GATE_LOADS) \
	    || { echo "$(GATE_LOADS) is not what model/gate_loads.py writes at $(TAPS) taps$(if $(GATE_OPTIONS), with $(GATE_OPTIONS))"; exit 1; }
	$(call gate_simulate,$(GATE_CHECK)/run,$(GATE_RTL))
	@grep -E '^(GATES|BENCH)' $(GATE_CHECK)/run/sim.log || { tail -20 $(GATE_CHECK)/run/sim.log; \
	    echo "no gate report: the run did not build, or a listed gate instance is missing"; exit 1; }
	@[ "$$(cat $(GATE_CHECK)/run/exit.txt)" = 0 ] && grep -q '^BENCH PASS' $(GATE_CHECK)/run/sim.log \
	    && grep -qx 'GATES PASS' $(GATE_CHECK)/run/sim.log

# The check must fail on copies of the RTL with one gate enable tied high each: the fill gate of
# bin 4, which the workload never enables, the port gate, the write gate of input bank 2, or the
# bank that the level names, and the scheduler's after-last gate. No tie alters a sample, so the
# bench itself must still pass. Each run must fail for the lines of its gate in the expected
# faults and for no other, and the unchanged RTL, run here too, must pass.
GATE_CASE := tests/cases/gates
GATE_FAULTS := fill port bank pick
GATE_TIED_BANK := $(or $(GATE_TIED_BANK_$(DESIGN)),2)
GATE_EXPECTED_FAULTS := $(or $(GATE_EXPECTED_FAULTS_$(DESIGN)),$(GATE_CASE)/expected_faults.txt)
test-gate-check-fails:
	@rm -rf $(GATE_CHECK)/base $(addprefix $(GATE_CHECK)/,$(GATE_FAULTS))
	@mkdir -p $(GATE_CHECK)/base
	@for fault in $(GATE_FAULTS); do \
	    mkdir -p $(GATE_CHECK)/$$fault && cp -r $(GATE_RTL) $(GATE_CHECK)/$$fault/rtl; \
	done
	@sed -i -E "/u_fill_gate \(/,/\);/ s/\.enable\((.*)\),$$/.enable((\1) | (b == 4)),/" \
	    $(GATE_CHECK)/fill/rtl/sfb_input_buffer.sv
	@sed -i -E "/u_port_gate \(/,/\);/ s/\.enable\((.*)\),$$/.enable(1'b1),/" $(GATE_CHECK)/port/rtl/sfb_input_buffer.sv
	@sed -i -E "s/^(  parameter int DEPTH = [0-9]+,)$$/\1\n  parameter bit TIE_WRITE = 1'b0,/; \
	    /u_write_gate \(/,/\);/ s/\.enable\((.*)\),$$/.enable((\1) | TIE_WRITE),/" $(GATE_CHECK)/bank/rtl/sfb_sram_2p.sv
	@sed -i -E "/g_bank/,/u_ram/ s/\.DEPTH\(([A-Z_0-9]+)\)$$/.DEPTH(\1),\n      .TIE_WRITE(bank == $(GATE_TIED_BANK))/" \
	    $(GATE_CHECK)/bank/rtl/sfb_input_buffer.sv
	@sed -i -E "/u_after_last_gate \(/,/\);/ s/\.enable\((.*)\),$$/.enable(1'b1),/" $(GATE_CHECK)/pick/rtl/sfb_scheduler.sv
	@for fault in fill port; do \
	    ! cmp -s $(GATE_RTL)/sfb_input_buffer.sv $(GATE_CHECK)/$$fault/rtl/sfb_input_buffer.sv \
	        || { echo "no $$fault gate enable to tie high"; exit 1; }; \
	done
	@grep -q '| TIE_WRITE),' $(GATE_CHECK)/bank/rtl/sfb_sram_2p.sv && grep -q 'TIE_WRITE(bank == $(GATE_TIED_BANK))' \
	    $(GATE_CHECK)/bank/rtl/sfb_input_buffer.sv || { echo "no bank write gate enable to tie high"; exit 1; }
	@! cmp -s $(GATE_RTL)/sfb_scheduler.sv $(GATE_CHECK)/pick/rtl/sfb_scheduler.sv \
	    || { echo "no pick gate enable to tie high"; exit 1; }
	$(call gate_simulate,$(GATE_CHECK)/base,$(GATE_RTL))
	$(call gate_simulate,$(GATE_CHECK)/fill,$(GATE_CHECK)/fill/rtl)
	$(call gate_simulate,$(GATE_CHECK)/port,$(GATE_CHECK)/port/rtl)
	$(call gate_simulate,$(GATE_CHECK)/bank,$(GATE_CHECK)/bank/rtl)
	$(call gate_simulate,$(GATE_CHECK)/pick,$(GATE_CHECK)/pick/rtl)
	@[ "$$(cat $(GATE_CHECK)/base/exit.txt)" = 0 ] && grep -q '^BENCH PASS' $(GATE_CHECK)/base/sim.log \
	    && grep -qx 'GATES PASS' $(GATE_CHECK)/base/sim.log \
	    || { echo "the unchanged RTL did not pass the gate check"; grep '^GATES FAIL' $(GATE_CHECK)/base/sim.log; exit 1; }
	@for fault in $(GATE_FAULTS); do \
	    folder=$(GATE_CHECK)/$$fault; \
	    grep '^GATES FAIL' $$folder/sim.log; \
	    [ "$$(cat $$folder/exit.txt)" != 0 ] || { echo "$$fault: the check passed a gate tied high"; exit 1; }; \
	    grep -q '^BENCH PASS' $$folder/sim.log || { echo "$$fault: the bench failed"; tail -5 $$folder/sim.log; exit 1; }; \
	    grep -qx 'GATES FAIL' $$folder/sim.log || { echo "$$fault: no GATES FAIL verdict"; exit 1; }; \
	    grep "^$$fault " $(GATE_EXPECTED_FAULTS) | cut -d' ' -f2- > $$folder/expected.txt; \
	    [ -s $$folder/expected.txt ] || { echo "$$fault: no expected faults listed"; exit 1; }; \
	    while read -r line; do \
	        grep -qF -- "$$line" $$folder/sim.log || { echo "$$fault: missed: $$line"; exit 1; }; \
	    done < $$folder/expected.txt; \
	    [ "$$(grep -c '^GATES FAIL .' $$folder/sim.log)" = "$$(grep -c '^GATES FAIL .' $$folder/expected.txt)" ] \
	        || { echo "$$fault: failed for a reason that was not expected"; exit 1; }; \
	done
	@echo "the gate check rejected the fill gate of bin 4, the port gate, the write gate of input bank $(GATE_TIED_BANK) and the after-last gate, each tied high, for the expected reasons"
