# ============================================================================
# views.mk  Hand-off views of the base and ECO databases
# ============================================================================

view_corners := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
view_modes   := func shift capture
view_inputs  := flow/views.tcl flow/extract.tcl $(settings_kit) $(macro_views) $(sdc_files)

# The ECO rounds number from 1 to at most 3, so a plain sort finds the last.
eco_database := $(lastword $(sort $(wildcard build/eco/round_*.odb)))

# The ECO views are timed with the base constraints unless eco_sdc_dir
# names a folder of the ECO's own.
eco_sdc_dir  ?= constraints

.PHONY: views

# ----------------------------------------------------------------------------
# Views of one database
# ----------------------------------------------------------------------------
# $(1) folder, $(2) database, $(3) GDS, $(4) constraint folder
#
# Any warning of the read-back fails the check. Fill and tap cells have no
# Liberty view, so their warnings are expected in the supply netlist only.
define view_rules
$(1)/psf.gds: $(3)
	@mkdir -p $$(@D)/logs
	cp $$< $$@

$(1)/psf.lef $(1)/psf.v $(1)/psf_pg.v &: $(2) $(view_inputs)
	@mkdir -p $$(@D)/logs
	VIEWS_DB=$(2) VIEWS_OUT=$(1) VIEWS_SDC_DIR=$(4) \
	    $(openroad) -log $(1)/logs/layout.log flow/views.tcl

$(1)/psf_%.spef $(1)/psf_%.lib: $(2) $(view_inputs)
	@mkdir -p $$(@D)/logs
	VIEWS_DB=$(2) VIEWS_OUT=$(1) VIEWS_SDC_DIR=$(4) VIEWS_CORNER=$$* \
	    $(openroad) -log $(1)/logs/corner_$$*.log flow/views.tcl

$(1)/psf_%.sdc: $(2) $(view_inputs) $(4)/psf_%.sdc $(1)/psf_ss_100C_1v60.spef
	VIEWS_DB=$(2) VIEWS_OUT=$(1) VIEWS_SDC_DIR=$(4) VIEWS_MODE=$$* \
	    $(openroad) -log $(1)/logs/mode_$$*.log flow/views.tcl

$(1)/check.txt: flow/check_views.tcl $(addprefix $(1)/,psf.gds psf.lef psf.v psf_pg.v \
                $(view_corners:%=psf_%.lib) $(view_corners:%=psf_%.spef) $(view_modes:%=psf_%.sdc))
	VIEWS_OUT=$(1) VIEWS_NETLIST=psf.v $(openroad) -log $(1)/logs/check.log flow/check_views.tcl
	VIEWS_OUT=$(1) VIEWS_NETLIST=psf_pg.v $(openroad) -log $(1)/logs/check_pg.log flow/check_views.tcl
	! grep -E '^\[(WARNING|ERROR)' $(1)/logs/check.log
	! grep -E '^\[(WARNING|ERROR)' $(1)/logs/check_pg.log | grep -v -E 'ORD-2011\] LEF master sky130_fd_sc_hd__(fill_[0-9]+|tapvpwrvgnd_1) has'
	grep -h '^VIEWS PASS' $(1)/logs/check.log $(1)/logs/check_pg.log > $$@
endef

$(eval $(call view_rules,build/views/base,$(build)/final.odb,$(build)/final.gds,constraints))
view_checks := build/views/base/check.txt

# The round's GDS is taken from beside its database.
ifneq ($(eco_database),)
$(eval $(call view_rules,build/views/eco,$(eco_database),$(eco_database:.odb=.gds),$(eco_sdc_dir)))
view_checks += build/views/eco/check.txt
endif

views: $(view_checks)
