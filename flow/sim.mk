# ============================================================================
# sim.mk     Scan shift and four-state simulations
# ============================================================================

SIM_LOG := build/sim

.PHONY: scan-shift-tile scan-shift-top four-state

# Each runs on the latest database of its level (see scan_shift.sh)
scan-shift-tile:
	@mkdir -p $(SIM_LOG)
	@set -o pipefail; scripts/sim/scan_shift.sh tile 2>&1 | tee $(SIM_LOG)/scan_shift_tile.log

scan-shift-top:
	@mkdir -p $(SIM_LOG)
	@set -o pipefail; scripts/sim/scan_shift.sh top 2>&1 | tee $(SIM_LOG)/scan_shift_top.log

four-state:
	@mkdir -p $(SIM_LOG)
	@set -o pipefail; scripts/sim/four_state.sh 2>&1 | tee $(SIM_LOG)/four_state.log
