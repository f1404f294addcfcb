# ============================================================================
# kit.mk     ASAP7 kit, tools and content stamps
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := build/kit/lib

YOSYS    ?= yosys
OPENROAD ?= openroad
KLAYOUT  ?= klayout

export FLOW_HOME

# ----------------------------------------------------------------------------
# Liberty, unpacked at run time
# ----------------------------------------------------------------------------

KIT_VTS     := LVT RVT SLVT
KIT_CORNERS := SS FF
KIT_LIB_GZ  := $(wildcard $(foreach vt,$(KIT_VTS),$(foreach corner,$(KIT_CORNERS),\
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib.gz)))
KIT_LIBS    := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.gz,$(KIT_LIB_DIR)/%,$(KIT_LIB_GZ))

$(KIT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	@gunzip -c $< > $@.tmp && mv $@.tmp $@

.PHONY: kit
kit: $(KIT_LIBS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp that changes only with the sha256 of its inputs,
# because every checkout gives the sources new dates.
#   $(eval $(call content_stamp,STAMP,INPUTS))
define content_stamp
$(1): FORCE
	@flow/common/stamp.sh $$@ $(2)
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage runs
# ----------------------------------------------------------------------------

# $(call run_stage,COMMAND,LOG,TIMES): run with its log, keep the run time.
# Stages of one level take turns on a lock in its log folder, because two
# make runs in the same build folder would otherwise overwrite each other's
# checkpoints halfway.
define run_stage
@mkdir -p $(dir $(2)) $(dir $(3))
@echo "run   $(2)"
@start=$$(date +%s); \
  if ! flock $(dir $(2)).lock $(1) > $(2) 2>&1; then tail -n 30 $(2); exit 1; fi; \
  echo "$(notdir $(basename $(2)))  $$(( $$(date +%s) - start )) s" >> $(3)
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit
YOSYS_RUN    = $(YOSYS) -q -c
