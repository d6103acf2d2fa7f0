# ============================================================================
# Makefile  Flow stages and checks of the psf block
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

export FLOW_HOME ?= /opt/orfs/flow

build    := build/flow
logs     := $(build)/logs
stamps   := $(build)/stamps
openroad := openroad -no_init -no_splash -exit
yosys    := yosys -q

rtl_files := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES := $(rtl_files)

sram      := sky130_sram_2kbyte_1rw1r_32x512_8
sram_kit  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
macro_views := $(build)/macro_views/$(sram).lef $(build)/macro_views/$(sram)_TT_1p8V_25C.lib
settings  := $(addprefix flow/settings/,kit synth floorplan power place clock route)
settings_upto = flow/settings.tcl $(addsuffix .tcl,$(wordlist 1,$(1),$(settings)))
common    := flow/libraries.tcl flow/report.tcl
settings_kit       := $(call settings_upto,1)
settings_floorplan := flow/settings/floorplan.tcl
settings_power     := $(call settings_upto,1) flow/settings/floorplan.tcl flow/settings/power.tcl
settings_place     := $(settings_power) flow/settings/place.tcl
settings_clock     := $(settings_place) flow/settings/clock.tcl
settings_route     := $(settings_clock) flow/settings/route.tcl
sdc_files := $(wildcard constraints/*.sdc)
modes     := psf_func psf_shift psf_capture

.PHONY: macro-views synth floorplan pdn scan global-place place groute \
        ci ci-flow check-flow check-floorplan check-sram-drivers check-store-decisions check-scan-enable \
        compare-placement early proofs signoff \
        clean-flow FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the content of one of its inputs changes. Each stamp
# holds the inputs' hashes and is rewritten only when they differ.
inputs_macro_views  := flow/macro_views.tcl flow/macro_abstract.py $(call settings_upto,1) $(sram_kit)/lef/$(sram).lef \
                       $(sram_kit)/lib/$(sram)_TT_1p8V_25C.lib $(sram_kit)/gds/$(sram).gds
inputs_synth        := flow/synth.tcl $(call settings_upto,2) $(rtl_files) $(lastword $(macro_views))
inputs_floorplan    := flow/floorplan.tcl $(common) $(settings_kit) $(settings_floorplan) $(build)/synth.v $(macro_views)
inputs_pdn          := flow/pdn.tcl $(common) $(settings_power) $(build)/2_floorplan.odb
inputs_scan         := flow/scan.tcl $(common) $(settings_power) $(build)/3_pdn.odb
inputs_global_place := flow/global_place.tcl $(common) $(settings_place) $(sdc_files) $(build)/4_scan.odb
inputs_detail_place := flow/detail_place.tcl $(common) $(settings_place) $(sdc_files) $(build)/5_global_place.odb
inputs_global_route := flow/global_route.tcl $(common) $(settings_route) $(sdc_files) $(build)/6_detail_place.odb

$(stamps)/%.sum: $$(inputs_$$*) FORCE
	@mkdir -p $(@D) $(logs) $(build)/reports
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
macro-views: $(macro_views)
$(macro_views) &: $(stamps)/macro_views.sum
	tclsh flow/macro_views.tcl
	python3 flow/macro_abstract.py $(firstword $(macro_views)) $(sram_kit)/gds/$(sram).gds

synth: $(build)/synth.v
$(build)/synth.v: $(stamps)/synth.sum
	@test -n "$(rtl_files)" || { echo "design.json lists no RTL files"; exit 1; }
	$(yosys) -l $(logs)/1_synth.log -c flow/synth.tcl

floorplan: $(build)/2_floorplan.odb
$(build)/2_floorplan.odb: $(stamps)/floorplan.sum
	$(openroad) -log $(logs)/2_floorplan.log flow/floorplan.tcl

pdn: $(build)/3_pdn.odb
$(build)/3_pdn.odb: $(stamps)/pdn.sum
	$(openroad) -log $(logs)/3_pdn.log flow/pdn.tcl

scan: $(build)/4_scan.odb
$(build)/4_scan.odb: $(stamps)/scan.sum
	$(openroad) -log $(logs)/4_scan.log flow/scan.tcl

global-place: $(build)/5_global_place.odb
$(build)/5_global_place.odb: $(stamps)/global_place.sum
	$(openroad) -log $(logs)/5_global_place.log flow/global_place.tcl

place: $(build)/6_detail_place.odb
$(build)/6_detail_place.odb: $(stamps)/detail_place.sum
	$(openroad) -log $(logs)/6_detail_place.log flow/detail_place.tcl

groute: $(build)/7_global_route.odb
$(build)/7_global_route.odb: $(stamps)/global_route.sum
	$(openroad) -log $(logs)/7_global_route.log flow/global_route.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# CI places through global placement and holds the result to its constraints,
# macros and supplies, and separately to the floorplan and scan targets.
ci-flow: check-flow

check-flow: $(build)/5_global_place.odb
	for mode in $(modes) psf_flow; do \
	    CHECK_DB=$< CHECK_SDC=constraints/$$mode.sdc $(openroad) -log $(logs)/check_flow_$$mode.log \
	        flow/check_flow.tcl || exit 1; \
	done
	tclsh flow/check_endpoints.tcl $(modes)

check-floorplan: $(build)/5_global_place.odb
	CHECK_DB=$< $(openroad) -log $(logs)/check_floorplan.log scripts/check_floorplan.tcl

check-sram-drivers: $(build)/5_global_place.odb
	CHECK_DB=$< $(openroad) -log $(logs)/check_sram_drivers.log scripts/check_sram_drivers.tcl

# Storage without a reset and the decisions that write it: the buffer's
# entries and write pointer on word_clk, and on core_clk the read pointer,
# the read register and the configuration fields without a reset value.
word_store_targets := u_ebuf.g_entry* u_ebuf.write_address* u_ebuf.u_write_gray_sync.data_in*
core_store_targets := u_ebuf.read_address* u_ebuf.read_gray* u_ebuf.read_data* u_ebuf.read_k* \
                      u_ebuf.read_hdr_match* u_header.u_mask_gate* u_header.g_rule*.mask* \
                      u_hash.u_row_gate* u_hash.hash_row* u_table.*u_pattern.* \
                      u_merge.g_trigger*.u_gate* u_merge.g_trigger*.group* \
                      u_merge.g_slice*.g_rule*.u_gate* u_merge.g_slice*.g_rule*.group_mask*

check-store-decisions: $(build)/5_global_place.odb
	CHECK_DB=$< CHECK_RESET=word_rst_n CHECK_TARGETS='$(word_store_targets)' \
	    $(openroad) -log $(logs)/check_store_word.log scripts/check_store_decisions.tcl
	CHECK_DB=$< CHECK_RESET=core_rst_n CHECK_TARGETS='$(core_store_targets)' \
	    $(openroad) -log $(logs)/check_store_core.log scripts/check_store_decisions.tcl

# Capture mode must time scan_en into every SCE pin.
check-scan-enable: $(build)/5_global_place.odb
	CHECK_DB=$< CHECK_SDC=constraints/psf_capture.sdc $(openroad) -log $(logs)/check_scan_enable.log \
	    scripts/check_scan_enable.tcl

# A rebuild must place every instance where the reference database has it,
# for example make compare-placement REFERENCE=path/to/5_global_place.odb
compare-placement: $(build)/5_global_place.odb
	@test -n "$(REFERENCE)" || { echo "REFERENCE names no database"; exit 1; }
	CHECK_DB=$< CHECK_REFERENCE=$(REFERENCE) $(openroad) -log $(logs)/compare_placement.log \
	    scripts/compare_placement.tcl

early: $(build)/5_global_place.odb
	signoff run signoff/psf.toml -j 8 --early $< --out $(build)/early

# ----------------------------------------------------------------------------
# Formal proofs
# ----------------------------------------------------------------------------
# SBY exits nonzero on a failed, undecided or broken proof. The egress proof
# runs its k-induction task, and its bounded bmc task is left out. The mutant
# copy of the repacker is made from the RTL, and the check that exactly one
# line changed stops the proof when that line moves.
formal := build/formal

proofs: $(formal)/psf_repack_mutant.v $(formal)/psf_evq_mutant.v
	sby -f --prefix $(formal)/psf_evq formal/psf_evq.sby
	sby -f --prefix $(formal)/psf_egress formal/psf_egress.sby prove cover
	sby -f --prefix $(formal)/psf_repack_mutant formal/psf_repack_mutant.sby
	sby -f --prefix $(formal)/psf_evq_mutant formal/psf_evq_mutant.sby

$(formal)/psf_repack_mutant.v: rtl/psf_repack.v
	@mkdir -p $(@D)
	sed -e 's/^module psf_repack (/module psf_repack_mutant (/' \
	    -e "s/dense_last  <= 1'b0;/dense_last  <= 1'b1;/" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 2
	mv $@.new $@

# Queue mutant: eval_header_any alone loads on every cycle, so its assignment
# moves out of the eval_end block. The copy must differ from the RTL by
# exactly these lines and their context, or the rule stops.
evq_mutant_hunk := \
    ' ' \
    '-module psf_evq (' \
    '+module psf_evq_mutant (' \
    '     input  wire         core_clk,' \
    ' ' \
    '+        eval_header_any <= head_header_any;' \
    '         if (eval_end) begin' \
    '             eval_error      <= head_error;' \
    '-            eval_header_any <= head_header_any;' \
    '             eval_header_all <= head_header_all;'

$(formal)/psf_evq_mutant.v: rtl/psf_evq.v
	@mkdir -p $(@D)
	sed -e 's/^module psf_evq (/module psf_evq_mutant (/' \
	    -e '/^            eval_header_any <= head_header_any;$$/d' \
	    -e 's/^        if (eval_end) begin$$/        eval_header_any <= head_header_any;\n&/' $< > $@.new
	{ diff -U1 $< $@.new || test $$? = 1; } | sed -e '1,2d' -e '/^@@/d' > $@.hunk
	printf '%s\n' $(evq_mutant_hunk) | diff - $@.hunk
	rm $@.hunk
	mv $@.new $@

# ----------------------------------------------------------------------------
# Test command and sign-off
# ----------------------------------------------------------------------------
# CI: the function checks of the sign-off command, the four-state reset
# simulation, and the flow through global placement with its checks.
ci:
	signoff run signoff/psf.toml -j 8 --only lock,design,bench,mutants --out build/ci/function
	signoff run signoff/psf.toml -j 8 --only coverage --out build/ci/coverage
	scripts/xcheck.sh
	$(MAKE) ci-flow
	$(MAKE) check-floorplan
	$(MAKE) check-sram-drivers
	$(MAKE) check-store-decisions
	$(MAKE) check-scan-enable
	$(MAKE) early

# The whole level from a clean checkout to GDS, then the full sign-off run,
# the project's own checks and the hand-off views. The ECO rounds and their
# sign-off run beside the base sign-off, at six threads against eight.
# Every step runs, and the target fails at the end if any of them failed.
signoff: finish gds
	status=0; \
	$(MAKE) eco-signoff > $(logs)/eco_signoff.log 2>&1 & eco=$$!; \
	signoff run signoff/psf.toml -j 8 --record --out build/signoff/psf || status=1; \
	scripts/xcheck.sh || status=1; \
	scripts/scan_shift.sh $(build)/final.v $(build)/reports/scan_chains.txt || status=1; \
	CHECK_DB=$(build)/final.odb $(openroad) -log $(logs)/check_floorplan_final.log \
	    scripts/check_floorplan.tcl || status=1; \
	CHECK_DB=$(build)/final.odb CHECK_SDC=constraints/psf_func.sdc $(openroad) \
	    -log $(logs)/clock_report.log scripts/clock_report.tcl || status=1; \
	CHECK_DB=$(build)/final.odb CHECK_SDC=constraints/psf_func.sdc $(openroad) \
	    -log $(logs)/eco_endpoints.log scripts/eco_endpoints.tcl || status=1; \
	CHECK_DB=$(build)/final.odb CHECK_SDC=constraints/psf_capture.sdc $(openroad) \
	    -log $(logs)/check_scan_enable_final.log scripts/check_scan_enable.tcl || status=1; \
	wait $$eco || status=1; \
	tail -n 40 $(logs)/eco_signoff.log; \
	$(MAKE) views || status=1; \
	exit $$status

clean-flow:
	rm -rf $(build)

# ----------------------------------------------------------------------------
# SRAM pin access test (record R027)
# ----------------------------------------------------------------------------
# One SRAM with a buffer on each signal pin, routed alone at column 0's
# position and at a shift of its west edge, at two threads and ten router
# rounds each. Each case writes its markers by macro edge. Run with -j3.
pin_access := build/pin_access
pin_access_cases := R90_0 MYR90_0 R90_-0.14

.PHONY: pin-access
pin-access: $(foreach c,$(pin_access_cases),$(pin_access)/$(c).txt)
	cat $^

$(pin_access)/pin_access_test.v: scripts/pin_access/netlist.py
	@mkdir -p $(@D)
	python3 $< $@

$(pin_access)/%.txt: scripts/pin_access/pin_access.tcl scripts/pin_access/markers.py \
                     $(pin_access)/pin_access_test.v $(macro_views) $(settings_kit)
	x=$$(python3 -c "print(round(137.08 + $(lastword $(subst _, ,$*)), 3))"); \
	PA_ORIENT=$(firstword $(subst _, ,$*)) PA_X=$$x PA_Y=28.71 PA_THREADS=2 PA_ROUNDS=10 \
	PA_NETLIST=$(pin_access)/pin_access_test.v PA_OUT=$(pin_access)/$* \
	    $(openroad) -log $(pin_access)/$*.log scripts/pin_access/pin_access.tcl && \
	python3 scripts/pin_access/markers.py $(pin_access)/$*.drc $$x > $@

include flow/back_end.mk
include eco/eco.mk
include flow/views.mk
