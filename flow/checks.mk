# ============================================================================
# checks.mk     Project checks of targets that sign-off does not measure
# ============================================================================

CHECK_RUN := $(OPENROAD) -no_init -no_splash -exit -threads 2
CHECK_OUT := build/checks

# Databases read: the newest built one of each level. A check depends on
# a database only while it is missing, because make would otherwise bring
# an existing one up to date through its stage stamps.
check_needs = $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))

CHECK_TILE_GPL    := build/mxu_tile/4_1_gpl.odb
CHECK_TILE_PLACED := $(firstword $(wildcard build/mxu_tile/final.odb build/mxu_tile/5_cts.odb) build/mxu_tile/4_place.odb)
CHECK_TOP_PLACED  := $(firstword $(wildcard build/serow_mxu/3_place.odb) build/serow_mxu/3_1_gpl.odb)
CHECK_TOP_FINAL   := $(firstword $(wildcard build/serow_mxu/6_final.odb) build/serow_mxu/3_place.odb)
CHECK_TILE_VIEW   := build/mxu_tile/views/mxu_tile_ss.lib

.PHONY: check-floorplan-tile check-floorplan-top check-vt check-loads check-clone-slack check-stages-tile check-stages-top check-scan-ports check-reset-paths checks checks-test

check-floorplan-tile: $(call check_needs,$(CHECK_TILE_GPL))
	@mkdir -p $(CHECK_OUT)
	CHECK_DB=$(CHECK_TILE_GPL) $(CHECK_RUN) scripts/checks/floorplan.tcl 2>&1 | tee $(CHECK_OUT)/floorplan_tile.txt; exit $${PIPESTATUS[0]}

check-floorplan-top: $(call check_needs,$(CHECK_TOP_PLACED))
	@mkdir -p $(CHECK_OUT)
	CHECK_DB=$(CHECK_TOP_PLACED) $(CHECK_RUN) scripts/checks/floorplan.tcl 2>&1 | tee $(CHECK_OUT)/floorplan_top.txt; exit $${PIPESTATUS[0]}

# The Vt mix is read on the final databases once they exist
check-vt: $(call check_needs,$(CHECK_TILE_PLACED) $(CHECK_TOP_FINAL))
	@mkdir -p $(CHECK_OUT)
	CHECK_TILE_DB=$(CHECK_TILE_PLACED) CHECK_TOP_DB=$(CHECK_TOP_FINAL) \
	  $(CHECK_RUN) scripts/checks/vt_mix.tcl 2>&1 | tee $(CHECK_OUT)/vt_mix.txt; exit $${PIPESTATUS[0]}

# The top is read once its placement exists, the final database once it
# is built; the clone list goes to runs/serow_mxu_clones.txt, with the
# slack after cloning read flat on the sign-off netlists once the final
# database is the one checked
CHECK_CLONE_SLACK := $(if $(findstring 6_final,$(CHECK_TOP_FINAL)),check-clone-slack)

check-clone-slack: | kit
	@mkdir -p $(CHECK_OUT)
	$(FLAT_RUN) scripts/checks/clone_slack.tcl 2>&1 | tee $(CHECK_OUT)/clone_slack.log; exit $${PIPESTATUS[0]}

check-loads: $(call check_needs,$(CHECK_TILE_PLACED)) $(CHECK_CLONE_SLACK)
	@mkdir -p $(CHECK_OUT)
	CHECK_TILE_DB=$(CHECK_TILE_PLACED) CHECK_TOP_DB=$(CHECK_TOP_FINAL) \
	  $(CHECK_RUN) scripts/checks/loads.tcl 2>&1 | tee $(CHECK_OUT)/loads.txt; exit $${PIPESTATUS[0]}

check-stages-tile: $(call check_needs,$(CHECK_TILE_PLACED)) | kit
	@mkdir -p $(CHECK_OUT)
	CHECK_DB=$(CHECK_TILE_PLACED) $(CHECK_RUN) scripts/checks/stages.tcl 2>&1 | tee $(CHECK_OUT)/stages_tile.txt; exit $${PIPESTATUS[0]}

# The engine's stage table, flat through the tiles on both levels' sign-off
# netlists and parasitics: ports to the strip registers, then mul, tree and
# acc in the tiles
check-stages-top: | kit
	@mkdir -p $(CHECK_OUT)
	$(FLAT_RUN) scripts/checks/flat_stages.tcl 2>&1 | tee $(CHECK_OUT)/stages_top.txt; exit $${PIPESTATUS[0]}

# Scan inputs reach scan data pins only, the proof of the functional
# mode's false path from the compute scan inputs
check-scan-ports: | kit
	@mkdir -p $(CHECK_OUT)
	CHECK_TILE_DB=build/mxu_tile/final.odb CHECK_TOP_DB=build/serow_mxu/6_final.odb \
	  $(CHECK_RUN) scripts/checks/scan_ports.tcl 2>&1 | tee $(CHECK_OUT)/scan_ports.txt; exit $${PIPESTATUS[0]}

# Flops that a reset clears asynchronously reach reset registers only, on
# the synthesis netlist and on the final one once it is written
CHECK_RESET_NETLISTS := build/serow_mxu/synth.v $(wildcard build/serow_mxu/6_final.v)

check-reset-paths: $(call check_needs,build/serow_mxu/synth.v) | kit
	@mkdir -p $(CHECK_OUT)
	@status=0; for netlist in $(CHECK_RESET_NETLISTS); do \
	  CHECK_NETLIST=$$netlist $(FLAT_RUN) scripts/checks/reset_paths.tcl 2>&1 \
	    | tee $(CHECK_OUT)/reset_paths_$$(basename $$netlist .v).txt; \
	  status=$$(( status | $${PIPESTATUS[0]} )); done; exit $$status

checks: check-floorplan-tile check-floorplan-top check-vt check-loads check-stages-tile check-scan-ports \
  check-reset-paths

# Each check seen to fail on a damaged copy
checks-test: $(call check_needs,$(CHECK_TILE_PLACED) $(CHECK_TILE_VIEW)) | kit
	OPENROAD="$(CHECK_RUN)" STA="$(FLAT_RUN)" TILE_DB=$(CHECK_TILE_PLACED) sh tests/checks/run.sh

# The tile's Liberty views against its own netlist and parasitics, at data
# and clk transitions between the views' grid points
.PHONY: check-tile-model

check-tile-model: $(call check_needs,$(CHECK_TILE_VIEW)) | kit
	@mkdir -p $(CHECK_OUT)
	@status=0; for corner in ss ff; do \
	  TILE_MODEL_CORNER=$$corner $(FLAT_RUN) scripts/checks/tile_model.tcl 2>&1 \
	    | tee $(CHECK_OUT)/tile_model_$$corner.txt; \
	  status=$$(( status | $${PIPESTATUS[0]} )); done; exit $$status

# Flat timing of the engine with its tiles, one session a corner and mode
FLAT_RUN := sta -no_init -exit

.PHONY: check-flat-timing check-flat-clock checks-test-flat

check-flat-timing: | kit
	@mkdir -p $(CHECK_OUT)
	@status=0; for mode in func shift; do for corner in ss ff; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_RUN) scripts/checks/flat_timing.tcl 2>&1 \
	    | tee $(CHECK_OUT)/flat_timing_$${mode}_$$corner.txt; \
	  status=$$(( status | $${PIPESTATUS[0]} )); done; done; exit $$status

# Insertion and skew from clk to every flop, the tiles' included
check-flat-clock: | kit
	@mkdir -p $(CHECK_OUT)
	@status=0; for corner in ss ff; do \
	  FLAT_CORNER=$$corner $(FLAT_RUN) scripts/checks/flat_clock.tcl 2>&1 \
	    | tee $(CHECK_OUT)/flat_clock_$$corner.txt; \
	  status=$$(( status | $${PIPESTATUS[0]} )); done; exit $$status

# Both flat checks seen to fail: a 600 ps clock, and 700 ps of source latency
checks-test-flat: | kit
	OPENROAD="$(FLAT_RUN)" sh tests/checks/flat.sh

# The engine's Liberty views against flat timing of the engine with its
# tiles, at data and clock transitions between the views' grid points
.PHONY: check-top-model

check-top-model: $(call check_needs,$(TOP_OUT)/views/serow_mxu.lef) | kit
	@mkdir -p $(CHECK_OUT)
	@status=0; for corner in ss ff; do \
	  TOP_MODEL_CORNER=$$corner $(FLAT_RUN) scripts/checks/top_model.tcl 2>&1 \
	    | tee $(CHECK_OUT)/top_model_$$corner.txt; \
	  status=$$(( status | $${PIPESTATUS[0]} )); done; exit $$status
