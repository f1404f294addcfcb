# ============================================================================
# top.mk     serow_mxu flow stages
# ============================================================================

ifndef KIT_LIB_DIR
include flow/common/kit.mk
endif

TOP_OUT    := build/serow_mxu
TOP_LOGS   := $(TOP_OUT)/logs
TOP_STAMPS := $(TOP_OUT)/stamps
TOP_TIMES  := $(TOP_OUT)/reports/run_times.txt

TOP_COMMON := flow/common/kit.tcl flow/top/session.tcl
TOP_SDC    := constraints/serow_mxu/func.sdc constraints/serow_mxu/shift.sdc

# The tile's views are declared prerequisites of the floorplan stamp, so a
# clean checkout hashes them once they exist and the engine is built once
TOP_TILE_VIEWS := build/mxu_tile/views/mxu_tile.lef build/mxu_tile/views/mxu_tile_ss.lib \
                  build/mxu_tile/views/mxu_tile_ff.lib

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(TOP_STAMPS)/synth,$(sort $(wildcard rtl/*.sv rtl/tile/*.sv)) \
  flow/top/synth.tcl flow/common/kit.tcl))
$(eval $(call content_stamp,$(TOP_STAMPS)/floorplan,flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_TILE_VIEWS)))
$(TOP_STAMPS)/floorplan: $(TILE_VIEWS)
$(eval $(call content_stamp,$(TOP_STAMPS)/pdn,flow/top/pdn.tcl $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP_STAMPS)/gpl,flow/top/gpl.tcl flow/tile/scan.tcl $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call content_stamp,$(TOP_STAMPS)/place,flow/top/place.tcl flow/top/clone.tcl flow/top/chains.tcl \
  flow/top/fanout_tree.tcl \
  flow/tile/scan.tcl $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call content_stamp,$(TOP_STAMPS)/cts,flow/top/cts.tcl flow/top/htree.tcl $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call content_stamp,$(TOP_STAMPS)/grt,flow/top/grt.tcl flow/top/htree.tcl \
  $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call content_stamp,$(TOP_STAMPS)/route,flow/top/route.tcl $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call content_stamp,$(TOP_STAMPS)/eco,flow/top/eco.tcl flow/top/eco_route.tcl $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call content_stamp,$(TOP_STAMPS)/fix,flow/top/eco_fix.tcl flow/top/eco_route.tcl $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call content_stamp,$(TOP_STAMPS)/hold,flow/top/eco_hold.tcl flow/top/eco_route.tcl $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call content_stamp,$(TOP_STAMPS)/trim,flow/top/eco_trim.tcl flow/top/eco_route.tcl $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call content_stamp,$(TOP_STAMPS)/sign,flow/top/eco_sign.tcl flow/top/eco_route.tcl $(TOP_COMMON) $(TOP_SDC)))
$(eval $(call content_stamp,$(TOP_STAMPS)/finish,flow/top/finish.tcl $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP_STAMPS)/views,flow/top/views.tcl flow/top/view_margins.tcl flow/top/merge_views.py flow/tile/merge_views.py \
  flow/top/stream.py constraints/serow_mxu/views.sdc $(TOP_COMMON) $(TOP_SDC)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP_OUT)/synth.v: $(TOP_STAMPS)/synth | kit
	@mkdir -p $(TOP_OUT)/reports
	$(call run_stage,$(YOSYS) -c flow/top/synth.tcl,$(TOP_LOGS)/1_synth.log,$(TOP_TIMES))

# The floorplan is built from the tile's LEF: a clean checkout builds the tile first
$(TOP_OUT)/2_1_floorplan.odb: $(TOP_OUT)/synth.v $(TOP_STAMPS)/floorplan | $(TILE_VIEWS)
	$(call run_stage,$(OPENROAD_RUN) flow/top/floorplan.tcl,$(TOP_LOGS)/2_1_floorplan.log,$(TOP_TIMES))

$(TOP_OUT)/2_2_pdn.odb: $(TOP_OUT)/2_1_floorplan.odb $(TOP_STAMPS)/pdn
	$(call run_stage,$(OPENROAD_RUN) flow/top/pdn.tcl,$(TOP_LOGS)/2_2_pdn.log,$(TOP_TIMES))

$(TOP_OUT)/3_1_gpl.odb: $(TOP_OUT)/2_2_pdn.odb $(TOP_STAMPS)/gpl
	$(call run_stage,$(OPENROAD_RUN) flow/top/gpl.tcl,$(TOP_LOGS)/3_1_gpl.log,$(TOP_TIMES))

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/3_1_gpl.odb $(TOP_STAMPS)/place
	$(call run_stage,$(OPENROAD_RUN) flow/top/place.tcl,$(TOP_LOGS)/3_place.log,$(TOP_TIMES))

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/3_place.odb $(TOP_STAMPS)/cts
	$(call run_stage,$(OPENROAD_RUN) flow/top/cts.tcl,$(TOP_LOGS)/4_cts.log,$(TOP_TIMES))

$(TOP_OUT)/5_1_grt.odb: $(TOP_OUT)/4_cts.odb $(TOP_STAMPS)/grt
	$(call run_stage,$(OPENROAD_RUN) flow/top/grt.tcl,$(TOP_LOGS)/5_1_grt.log,$(TOP_TIMES))

$(TOP_OUT)/5_route.odb: $(TOP_OUT)/5_1_grt.odb $(TOP_STAMPS)/route
	$(call run_stage,$(OPENROAD_RUN) flow/top/route.tcl,$(TOP_LOGS)/5_route.log,$(TOP_TIMES))

# Timing ECO on the routed database, with its own incremental route
$(TOP_OUT)/5_eco.odb: $(TOP_OUT)/5_route.odb $(TOP_STAMPS)/eco
	$(call run_stage,$(OPENROAD_RUN) flow/top/eco.tcl,$(TOP_LOGS)/5_eco.log,$(TOP_TIMES))

# Last violations, repaired on the ECO stage's extracted parasitics
$(TOP_OUT)/5_fix.odb: $(TOP_OUT)/5_eco.odb $(TOP_STAMPS)/fix
	$(call run_stage,$(OPENROAD_RUN) flow/top/eco_fix.tcl,$(TOP_LOGS)/5_fix.log,$(TOP_TIMES))

# Hold, repaired again on the fix stage's extraction
$(TOP_OUT)/5_hold.odb: $(TOP_OUT)/5_fix.odb $(TOP_STAMPS)/hold
	$(call run_stage,$(OPENROAD_RUN) flow/top/eco_hold.tcl,$(TOP_LOGS)/5_hold.log,$(TOP_TIMES))

# Port-register clocks trimmed by Vt swaps, then a last hold round with its
# own route where the hold stage's route left less than 1 ps of hold
$(TOP_OUT)/5_trim.odb: $(TOP_OUT)/5_hold.odb $(TOP_STAMPS)/trim
	$(call run_stage,$(OPENROAD_RUN) flow/top/eco_trim.tcl,$(TOP_LOGS)/5_trim.log,$(TOP_TIMES))

# Last round on the trim stage's routed database, read per corner as
# sign-off reads it: late flops' clock buffers by Vt, hold to 3 ps
$(TOP_OUT)/5_sign.odb: $(TOP_OUT)/5_trim.odb $(TOP_STAMPS)/sign
	$(call run_stage,$(OPENROAD_RUN) flow/top/eco_sign.tcl,$(TOP_LOGS)/5_sign.log,$(TOP_TIMES))

$(TOP_OUT)/6_final.odb: $(TOP_OUT)/5_sign.odb $(TOP_STAMPS)/finish
	$(call run_stage,$(OPENROAD_RUN) flow/top/finish.tcl,$(TOP_LOGS)/6_finish.log,$(TOP_TIMES))

# One session a corner, then the stream with the tile and kit cells
$(TOP_OUT)/views/serow_mxu.lef: $(TOP_OUT)/6_final.odb $(TOP_STAMPS)/views | $(KIT_TT_LIBS)
	@mkdir -p $(TOP_OUT)/views
	$(call run_stage,env VIEW_CORNER=ss $(OPENROAD_RUN) flow/top/views.tcl,$(TOP_LOGS)/6_views_ss.log,$(TOP_TIMES))
	$(call run_stage,env VIEW_CORNER=tt $(OPENROAD_RUN) flow/top/views.tcl,$(TOP_LOGS)/6_views_tt.log,$(TOP_TIMES))
	$(call run_stage,env VIEW_CORNER=ff $(OPENROAD_RUN) flow/top/views.tcl,$(TOP_LOGS)/6_views_ff.log,$(TOP_TIMES))
	$(call run_stage,$(KLAYOUT) -zz -r flow/top/stream.py,$(TOP_LOGS)/6_stream.log,$(TOP_TIMES))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-fix top-hold top-trim top-sign top-views top-clean

top-synth:     $(TOP_OUT)/synth.v
top-floorplan: $(TOP_OUT)/2_2_pdn.odb
top-place:     $(TOP_OUT)/3_place.odb
top-cts:       $(TOP_OUT)/4_cts.odb
top-grt:       $(TOP_OUT)/5_1_grt.odb
top-route:     $(TOP_OUT)/5_route.odb
top-eco:       $(TOP_OUT)/5_eco.odb
top-fix:       $(TOP_OUT)/5_fix.odb
top-hold:      $(TOP_OUT)/5_hold.odb
top-trim:      $(TOP_OUT)/5_trim.odb
top-sign:      $(TOP_OUT)/5_sign.odb
top-views:     $(TOP_OUT)/views/serow_mxu.lef
top:           top-views

top-clean:
	rm -rf $(TOP_OUT)/*.odb $(TOP_OUT)/synth.v $(TOP_STAMPS) $(TOP_LOGS) $(TOP_OUT)/reports
