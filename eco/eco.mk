# ============================================================================
# eco.mk  Timing ECO rounds to 75 MHz and their sign-off
# ============================================================================

eco_build  := build/eco
eco_stamps := $(eco_build)/stamps
eco_logs   := $(eco_build)/logs
corners    := ss_100C_1v60 ff_n40C_1v95

export ECO_THREADS ?= 6

# One file per mode, as in constraints/, so that the hand-off views of the
# last round can be timed from this folder
eco_sdc_dir   := constraints/eco
eco_sdc_files := $(wildcard $(eco_sdc_dir)/*.sdc)
eco_flow := eco/round_start.tcl eco/round_finish.tcl flow/corners.tcl flow/reroute.tcl flow/route_retry.tcl flow/settings.tcl $(wildcard flow/settings/*.tcl) \
            $(macro_views) $(eco_sdc_files) constraints/psf_common.sdc
eco_signoff := signoff/psf_eco.toml signoff/psf.limits.toml design_eco.json $(sdc_files) $(eco_sdc_files) \
               $(build)/synth.v $(build)/final.odb

# Parasitics that each round starts from
spef = $(foreach corner,$(corners),$(eco_build)/signoff_$(1)/parasitics/$(corner).spef)

.PHONY: eco eco-round-1 eco-round-2 eco-round-3 eco-signoff

# Stamps and round views are made by pattern rules, and make would delete
# them as intermediate files.
.SECONDARY: $(eco_stamps)/signoff_0.sum $(foreach round,1 2 3,$(addprefix $(eco_build)/, \
            stamps/round_$(round).sum stamps/signoff_$(round).sum stamps/equiv_$(round).sum \
            round_$(round).odb round_$(round).def round_$(round).v round_$(round).pg.v))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
inputs_signoff_0 := signoff/psf.toml signoff/psf.limits.toml $(build)/final.odb
inputs_round_1   := eco/round_1.tcl $(eco_flow) $(build)/final.odb $(call spef,0)
inputs_signoff_1 := $(eco_signoff) $(eco_build)/round_1.odb
inputs_round_2   := eco/round_2.tcl $(eco_flow) $(eco_build)/round_1.odb $(call spef,1) \
                    $(eco_build)/equiv_1/report.json
inputs_signoff_2 := $(eco_signoff) $(eco_build)/round_2.odb
inputs_round_3   := eco/round_3.tcl $(eco_flow) $(eco_build)/round_2.odb $(call spef,2) \
                    $(eco_build)/equiv_2/report.json
inputs_equiv_1   := $(eco_signoff) $(eco_build)/round_1.odb
inputs_equiv_2   := $(eco_signoff) $(eco_build)/round_2.odb
inputs_equiv_3   := $(eco_signoff) $(eco_build)/round_3.odb

$(eco_stamps)/%.sum: $$(inputs_$$*) FORCE
	@mkdir -p $(@D) $(eco_logs)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Round 1 starts from the sign-off extraction of the base database. A later
# round starts from the previous round's extraction, and only once that
# round is proved equivalent.
$(call spef,0) &: $(eco_stamps)/signoff_0.sum
	signoff run signoff/psf.toml -j $(ECO_THREADS) --only parasitics --out $(eco_build)/signoff_0

$(eco_build)/round_%.odb $(eco_build)/round_%.def $(eco_build)/round_%.v $(eco_build)/round_%.pg.v &: \
        $(eco_stamps)/round_%.sum
	$(openroad) -log $(eco_logs)/round_$*.log eco/round_$*.tcl

# The slack of a round before the last is a figure for the record, not a
# gate, so its run may fail once the parasitics for the next round exist.
$(call spef,1) &: $(eco_stamps)/signoff_1.sum
	signoff run signoff/psf_eco.toml -D round=1 -j $(ECO_THREADS) --only slack \
	    --out $(eco_build)/signoff_1 || test -s $(word 1,$(call spef,1))

$(call spef,2) &: $(eco_stamps)/signoff_2.sum
	signoff run signoff/psf_eco.toml -D round=2 -j $(ECO_THREADS) --only slack \
	    --out $(eco_build)/signoff_2 || test -s $(word 1,$(call spef,2))

# Every round is proved equivalent to the frozen netlist and RTL.
$(eco_build)/equiv_%/report.json: $(eco_stamps)/equiv_%.sum
	signoff run signoff/psf_eco.toml -D round=$* -j $(ECO_THREADS) --only equiv,rtl \
	    --out $(eco_build)/equiv_$*

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The base flow's stream, with a technology file whose LEF paths count from
# build/eco, where the round DEF files lie.
$(eco_build)/klayout.lyt: $(platform_dir)/sky130hd.lyt $(macro_views)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(abspath $(platform_dir)/lef/sky130_fd_sc_hd.tlef \
	                $(platform_dir)/lef/sky130_fd_sc_hd_merged.lef $(build)/macro_views/$(sram).lef) \
	    --reference-dir $(eco_build)

$(eco_build)/round_%.gds: $(eco_build)/round_%.def $(eco_build)/klayout.lyt $(cell_gds) $(sram_gds)
	klayout -zz -rd design_name=psf -rd in_def=$< \
	    -rd in_files="$(cell_gds) $(sram_gds)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(eco_build)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(eco_logs)/round_$*_gds.log 2>&1
	! grep -i warning $(eco_logs)/round_$*_gds.log

# ----------------------------------------------------------------------------
# Change count
# ----------------------------------------------------------------------------
# Each round is counted with the rounds before it, against the base.
eco_rounds_upto = $(foreach round,$(wordlist 1,$(1),1 2 3),$(eco_build)/round_$(round).odb)

$(eco_build)/count_%.txt: $$(call eco_rounds_upto,$$*) $(build)/final.odb scripts/eco_count.tcl
	ECO_BASE=$(build)/final.odb ECO_ROUNDS="$(call eco_rounds_upto,$*)" \
	    $(openroad) -log $(eco_logs)/count_$*.log scripts/eco_count.tcl
	sed -n '/^Base /,/^eco_count:/p' $(eco_logs)/count_$*.log > $@

eco-round-1: $(eco_build)/round_1.gds $(eco_build)/count_1.txt $(eco_build)/equiv_1/report.json
eco-round-2: $(eco_build)/round_2.gds $(eco_build)/count_2.txt $(eco_build)/equiv_2/report.json
eco-round-3: $(eco_build)/round_3.gds $(eco_build)/count_3.txt $(eco_build)/equiv_3/report.json

eco: eco-round-1 eco-round-2 eco-round-3
	cat $(eco_build)/count_3.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
eco-signoff: eco
	signoff run signoff/psf_eco.toml -j $(ECO_THREADS) --record --out build/signoff/psf_eco
