# ============================================================================
# Makefile     Serow-MXU implementation flow
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := tile

include flow/common/kit.mk

# ============================================================================
# Tile (mxu_tile)
# ============================================================================

TILE     := build/mxu_tile
TILE_LOG := $(TILE)/logs
TILE_RUN := $(TILE)/reports/run_times.txt

TILE_RTL    := $(sort $(wildcard rtl/tile/*.sv)) rtl/mxu_clock_gate.sv

# The view constraints are read by the view stage alone
TILE_SDC    := $(filter-out %/views.sdc,$(sort $(wildcard constraints/mxu_tile/*.sdc)))
TILE_KIT    := flow/common/kit.tcl flow/common/kit.mk
TILE_COMMON := $(TILE_KIT) flow/tile/report.tcl

TILE_VIEWS := $(TILE)/views/mxu_tile.lef $(TILE)/views/mxu_tile_ss.lib \
              $(TILE)/views/mxu_tile_tt.lib $(TILE)/views/mxu_tile_ff.lib \
              $(TILE)/views/mxu_tile.gds

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(TILE)/stamps/synth,$(TILE_RTL) flow/tile/synth.tcl flow/common/kit.tcl))
$(eval $(call content_stamp,$(TILE)/stamps/floorplan,flow/tile/floorplan.tcl $(TILE_KIT)))
$(eval $(call content_stamp,$(TILE)/stamps/pdn,flow/tile/pdn.tcl $(TILE_KIT)))
$(eval $(call content_stamp,$(TILE)/stamps/gpl,flow/tile/gpl.tcl flow/tile/scan.tcl $(TILE_SDC) $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/place,flow/tile/place.tcl flow/tile/scan.tcl flow/tile/modes.tcl $(TILE_SDC) $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/cts,flow/tile/cts.tcl flow/tile/modes.tcl $(TILE_SDC) $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/route,flow/tile/route.tcl flow/tile/modes.tcl $(TILE_SDC) $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/views,flow/tile/views.tcl flow/tile/merge_views.py flow/tile/stream.py \
  $(TILE_SDC) constraints/mxu_tile/views.sdc $(TILE_COMMON)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Timing of a checkpoint in each sign-off mode, one session a mode
define tile_modes
$(call run_stage,env MODE_STAGE=$(1) MODE=func $(OPENROAD_RUN) flow/tile/modes.tcl,$(TILE_LOG)/$(1)_func.log,$(TILE_RUN))
$(call run_stage,env MODE_STAGE=$(1) MODE=shift $(OPENROAD_RUN) flow/tile/modes.tcl,$(TILE_LOG)/$(1)_shift.log,$(TILE_RUN))
endef

$(TILE)/synth.v: $(TILE)/stamps/synth | kit
	@mkdir -p $(TILE)/reports
	$(call run_stage,$(YOSYS_RUN) flow/tile/synth.tcl,$(TILE_LOG)/1_synth.log,$(TILE_RUN))

$(TILE)/2_floorplan.odb: $(TILE)/synth.v $(TILE)/stamps/floorplan
	$(call run_stage,$(OPENROAD_RUN) flow/tile/floorplan.tcl,$(TILE_LOG)/2_floorplan.log,$(TILE_RUN))

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb $(TILE)/stamps/pdn
	$(call run_stage,$(OPENROAD_RUN) flow/tile/pdn.tcl,$(TILE_LOG)/3_pdn.log,$(TILE_RUN))

$(TILE)/4_1_gpl.odb: $(TILE)/3_pdn.odb $(TILE)/stamps/gpl
	$(call run_stage,$(OPENROAD_RUN) flow/tile/gpl.tcl,$(TILE_LOG)/4_1_gpl.log,$(TILE_RUN))

$(TILE)/4_place.odb: $(TILE)/4_1_gpl.odb $(TILE)/stamps/place
	$(call run_stage,$(OPENROAD_RUN) flow/tile/place.tcl,$(TILE_LOG)/4_place.log,$(TILE_RUN))
	$(call tile_modes,4_place)

$(TILE)/5_cts.odb: $(TILE)/4_place.odb $(TILE)/stamps/cts
	$(call run_stage,$(OPENROAD_RUN) flow/tile/cts.tcl,$(TILE_LOG)/5_cts.log,$(TILE_RUN))
	$(call tile_modes,5_cts)

$(TILE)/final.odb: $(TILE)/5_cts.odb $(TILE)/stamps/route
	$(call run_stage,$(OPENROAD_RUN) flow/tile/route.tcl,$(TILE_LOG)/6_route.log,$(TILE_RUN))
	$(call tile_modes,final)

# Each corner's view is merged from a grid of data and clk transitions,
# whose models and pin slacks stay in views/grid. The typical view serves
# the engine's power and typical-corner timing.
KIT_TT_LIBS := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.gz,$(KIT_LIB_DIR)/%,\
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_*.lib.gz))

$(TILE_VIEWS) &: $(TILE)/final.odb $(TILE)/stamps/views | $(KIT_TT_LIBS)
	@mkdir -p $(TILE)/views
	$(call run_stage,env VIEW_CORNER=ss $(OPENROAD_RUN) flow/tile/views.tcl,$(TILE_LOG)/7_views_ss.log,$(TILE_RUN))
	$(call run_stage,env VIEW_CORNER=tt $(OPENROAD_RUN) flow/tile/views.tcl,$(TILE_LOG)/7_views_tt.log,$(TILE_RUN))
	$(call run_stage,env VIEW_CORNER=ff $(OPENROAD_RUN) flow/tile/views.tcl,$(TILE_LOG)/7_views_ff.log,$(TILE_RUN))
	$(call run_stage,$(KLAYOUT) -zz -r flow/tile/stream.py,$(TILE_LOG)/7_stream.log,$(TILE_RUN))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-gpl tile-place tile-cts tile-route tile-views tile-clean

tile-synth:     $(TILE)/synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn:       $(TILE)/3_pdn.odb
tile-gpl:       $(TILE)/4_1_gpl.odb
tile-place:     $(TILE)/4_place.odb
tile-cts:       $(TILE)/5_cts.odb
tile-route:     $(TILE)/final.odb
tile-views:     $(TILE_VIEWS)
tile:           tile-views

tile-clean:
	rm -rf $(TILE)

# ============================================================================
# Top (serow_mxu)
# ============================================================================

-include flow/top/top.mk
-include flow/checks.mk
-include flow/sim.mk
-include flow/handoff.mk

# ============================================================================
# Sign-off of every level, then the project's own checks
# ============================================================================

.PHONY: signoff signoff-tile signoff-top own-checks

# Parallel checks of one sign-off run; `make signoff` gives the tile's run 3
# while the engine's flow takes 12 threads beside it (top_threads)
SIGNOFF_JOBS ?= 8

signoff-tile: tile
	signoff run signoff/mxu_tile.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/mxu_tile

signoff-top: top
	signoff run signoff/serow_mxu.toml -j 8 --record --out build/signoff/serow_mxu

# The flat checks read the parasitics that both sign-off runs extract
OWN_CHECKS := checks check-stages-tile check-stages-top check-flat-timing check-flat-clock checks-test-flat \
  check-tile-model check-top-model scan-shift-tile four-state
own-checks: tile top
	$(MAKE) -k -j 4 $(OWN_CHECKS) scan-shift-top

# Every level and every check runs, whatever an earlier one gave. The tile
# is judged while the engine is built (its flow reads only the tile's views,
# and -k keeps the engine going if the tile's run fails), and always before
# the engine's sign-off: the top's levels check reads the tile's finished
# run, which a sign-off run side by side had emptied (run e6). The engine's
# flow pins its own thread count, so its results do not depend on this.
# The engine's scan shift (about 50 minutes of one-thread simulation in
# run e18) reads only the final database, so it runs beside the engine's
# sign-off; the other own checks read sign-off's parasitics and follow it.
signoff:
	@status=0; \
	$(MAKE) tile || status=1; \
	$(MAKE) -k -j 2 SIGNOFF_JOBS=3 signoff-tile top || status=1; \
	$(MAKE) -k -j 2 signoff-top scan-shift-top || status=1; \
	$(MAKE) -k -j 4 $(OWN_CHECKS) || status=1; \
	exit $$status
