# ============================================================================
# back_end.mk  Scan, clock tree, routing and GDS stages
# ============================================================================

platform_dir := $(FLOW_HOME)/platforms/sky130hd
cell_gds     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
sram_gds     := $(sram_kit)/gds/$(sram).gds
final_views  := $(build)/10_final.odb $(build)/final.odb $(build)/final.def $(build)/final.v

.PHONY: stitch cts route-global route route-repair route-clean finish gds scan-shift

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
inputs_stitch := flow/stitch.tcl $(common) $(settings_place) $(sdc_files) $(build)/6_detail_place.odb
inputs_cts    := flow/cts.tcl flow/corners.tcl $(common) $(settings_clock) $(macro_views) $(sdc_files) $(build)/7_stitch.odb
route_spef    := $(build)/9_route_ss_100C_1v60.spef $(build)/9_route_ff_n40C_1v95.spef
inputs_route_global := flow/route.tcl flow/corners.tcl flow/reroute.tcl $(settings_route) $(macro_views) $(sdc_files) \
                       $(build)/8_cts.odb
inputs_route  := flow/detail_route.tcl flow/corners.tcl flow/reroute.tcl $(settings_route) $(macro_views) $(sdc_files) \
                 $(build)/9_global_route.odb
inputs_extract := flow/extract.tcl $(settings_kit) $(macro_views) $(build)/9_route.odb
inputs_route_repair := flow/route_repair.tcl flow/route_retry.tcl flow/corners.tcl flow/reroute.tcl $(settings_route) $(macro_views) $(sdc_files) \
                       $(build)/9_route.odb $(route_spef)
inputs_route_clean := flow/route_clean.tcl flow/corners.tcl flow/reroute.tcl $(settings_route) $(macro_views) $(sdc_files) \
                      $(build)/9_repair.odb
inputs_finish := flow/finish.tcl $(common) $(settings_route) $(build)/9_clean.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
stitch: $(build)/7_stitch.odb
$(build)/7_stitch.odb: $(stamps)/stitch.sum
	$(openroad) -log $(logs)/7_stitch.log flow/stitch.tcl

cts: $(build)/8_cts.odb
$(build)/8_cts.odb: $(stamps)/cts.sum
	$(openroad) -log $(logs)/8_cts.log flow/cts.tcl

route-global: $(build)/9_global_route.odb
$(build)/9_global_route.odb: $(stamps)/route_global.sum
	$(openroad) -log $(logs)/9_global_route.log flow/route.tcl

route: $(build)/9_route.odb
$(build)/9_route.odb: $(stamps)/route.sum
	$(openroad) -log $(logs)/9_route.log flow/detail_route.tcl

# The slow and fast corners of the detailed route are extracted side by
# side, each in a run of its own, for the repair on them.
$(route_spef) &: $(stamps)/extract.sum
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    EXTRACT_DB=$(build)/9_route.odb EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(build)/9_route_$$corner.spef \
	        $(openroad) -log $(logs)/9_extract_$$corner.log flow/extract.tcl & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

route-repair: $(build)/9_repair.odb
$(build)/9_repair.odb: $(stamps)/route_repair.sum
	$(openroad) -log $(logs)/9_repair.log flow/route_repair.tcl

route-clean: $(build)/9_clean.odb
$(build)/9_clean.odb: $(stamps)/route_clean.sum
	$(openroad) -log $(logs)/9_clean.log flow/route_clean.tcl

# The layout picture is drawn offscreen, with no display attached.
finish: $(final_views)
$(final_views) &: $(stamps)/finish.sum
	QT_QPA_PLATFORM=offscreen $(openroad) -log $(logs)/10_finish.log flow/finish.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads the LEF paths of its technology file relative to the DEF's
# folder, and a GDS streamed with paths that miss loses its vias with only a
# warning. The copy is therefore written for build/flow, and any warning of
# the stream fails it.
gds: $(build)/final.gds
$(build)/klayout.lyt: $(platform_dir)/sky130hd.lyt $(macro_views)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(abspath $(platform_dir)/lef/sky130_fd_sc_hd.tlef \
	                $(platform_dir)/lef/sky130_fd_sc_hd_merged.lef $(build)/macro_views/$(sram).lef) \
	    --reference-dir $(build)

$(build)/final.gds: $(build)/final.def $(build)/klayout.lyt $(cell_gds) $(sram_gds)
	klayout -zz -rd design_name=psf -rd in_def=$(build)/final.def \
	    -rd in_files="$(cell_gds) $(sram_gds)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(build)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(logs)/11_gds.log 2>&1
	! grep -i warning $(logs)/11_gds.log

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan-shift: $(build)/final.v $(build)/7_stitch.odb
	scripts/scan_shift.sh $(build)/final.v $(build)/reports/scan_chains.txt
