# ECO stage on the routed database of either level: hold in both modes, slew
# and clock slew, an incremental route, then the final report and GDS

ECO_VARIANT  ?= eco
ECO_THREADS  ?= 4
ECO_MODES    ?= func shift
ECO_HOLD_MARGIN_PS ?= 5
# Hold repair may take setup down to this margin and no further, and the
# check after the route fails below it. Setup repair aims a little higher.
ECO_SETUP_MARGIN_PS ?= 5
ECO_SETUP_TARGET_PS ?= 10
ECO_MAX_SLEW_PS     ?= 320
# Clock pins at the typical corner are held to the specification's 60 ps and
# repaired to 57, which leaves room for the sign-off's own extraction.
ECO_CLOCK_SLEW_PS        ?= 60
ECO_CLOCK_SLEW_TARGET_PS ?= 57
ECO_DELAY_CELL           ?= HB1xp67_ASAP7_75t_R
# The route works on the ECO's nets alone, with the shapes of the nets
# within this distance of their guides as obstructions (flow/scripts/eco_route.py)
ECO_ROUTE_MARGIN_UM      ?= 4
# ECO_START=route starts again from the repair session's database
ECO_START                ?= before
# Optional files of clock edits and given guides (flow/scripts/eco.tcl, eco_route.py)
ECO_CLOCK_EDITS          ?=
ECO_GUIDES               ?=
ECO_REPAIR_MODE = $(firstword $(ECO_MODES))
ECO_OTHER_MODES = $(wordlist 2,$(words $(ECO_MODES)),$(ECO_MODES))

ECO_SETTINGS = RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) \
  XPMC_ECO_SDC_DIR=$(abspath constraints) XPMC_ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
  XPMC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_PS) XPMC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_PS) \
  XPMC_ECO_SETUP_TARGET=$(ECO_SETUP_TARGET_PS) XPMC_ECO_MAX_SLEW_PS=$(ECO_MAX_SLEW_PS) \
  XPMC_ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) XPMC_ECO_CLOCK_SLEW_TARGET_PS=$(ECO_CLOCK_SLEW_TARGET_PS) \
  XPMC_ICG_LIBERTY_AWK=$(abspath scripts/flat_icg_liberty.awk) XPMC_ECO_CLOCK_EDITS=$(ECO_CLOCK_EDITS)

# A check of the routed input in every mode, one repair session in the first
# mode that also takes the other modes' hold endpoints, the route of the
# changed nets alone, fill, the final report and
# GDS, and a check of the final database in every mode that fails on setup
# under its margin or on any miss that is left. The run target pipes
# OpenROAD through tee, so each verdict is read from its log.
# $(1) ORFS command, $(2) build folder, $(3) design name, $(4) target name
define eco_stage
	@set -e; \
	base=$(abspath $(2))/results/asap7/$(3)/base; \
	eco=$(abspath $(2))/results/asap7/$(3)/$(ECO_VARIANT); \
	logs=$(abspath $(2))/logs/asap7/$(3)/$(ECO_VARIANT); \
	mkdir -p $$eco $$logs; \
	step() { \
	  log=$$logs/eco_$$1.log; rm -f $$log; \
	  $(1) run $(ECO_SETTINGS) RUN_LOG_NAME_STEM=eco_$$1 XPMC_ECO_LABEL=$$1 XPMC_ECO_STEP=$$2 XPMC_ECO_MODE=$$3 \
	    XPMC_ECO_LIBERTY_DIR=$$eco/liberty XPMC_ECO_INPUT=$$4 XPMC_ECO_OUTPUT=$$5 \
	    XPMC_ECO_SPEF=$$eco/eco_$$6.spef XPMC_ECO_EXTRACT=$$7 XPMC_ECO_VERDICT=$$8 \
	    XPMC_ECO_FIGURES=$$eco/eco_$$1.figures XPMC_ECO_HOLD_LIST=$$eco/eco_$$1.hold \
	    XPMC_ECO_OTHER_HOLD_LISTS="$(foreach mode,$(ECO_OTHER_MODES),$$eco/eco_before_$(mode).hold)" \
	    XPMC_ECO_NETS=$$eco/eco_nets.txt XPMC_ECO_BLOCKED=$$eco/eco_blocked_nets.txt > /dev/null 2>&1 || true; \
	  grep -h "^ECO " $$log || true; \
	  if ! grep -q "^ECO step done\|^ECO route retry" $$log; then echo "$(4): $$1 failed, see $$log"; exit 1; fi; \
	}; \
	checks() { \
	  extract=1; \
	  for mode in $(ECO_MODES); do step $$1_$$mode check $$mode $$2 "" $$1 $$extract $$3; extract=0; done; \
	}; \
	rm -f $$eco/6_final.odb $$eco/6_final.gds; \
	if [ "$(ECO_START)" = route ]; then \
	  test -s $$eco/5_eco_repaired.odb && test -s $$eco/eco_nets.txt || { echo "$(4): no repaired database to route"; exit 1; }; \
	else \
	  rm -f $$eco/eco_nets.txt $$eco/eco_blocked_nets.txt; \
	  checks before $$base/6_final.odb 0; \
	  step repair repair $(ECO_REPAIR_MODE) $$base/6_final.odb $$eco/5_eco_repaired.odb before 0 0; \
	fi; \
	log=$$logs/eco_route.log; rm -f $$log; \
	XPMC_ECO_INPUT=$$eco/5_eco_repaired.odb XPMC_ECO_OUTPUT=$$eco/5_eco_routed.odb XPMC_ECO_NETS=$$eco/eco_nets.txt \
	  XPMC_ECO_DRC=$$eco/eco_route.drc.rpt XPMC_ECO_THREADS=$(ECO_THREADS) XPMC_ECO_MARGIN_UM=$(ECO_ROUTE_MARGIN_UM) \
	  XPMC_ECO_GUIDES=$(ECO_GUIDES) \
	  openroad -python -no_splash -exit $(abspath flow/scripts/eco_route.py) > $$log 2>&1 || true; \
	grep -h "^ECO ROUTE" $$log || true; \
	grep -q "^ECO ROUTE DONE" $$log || { echo "$(4): route failed, see $$log"; exit 1; }; \
	step fill fill $(ECO_REPAIR_MODE) $$eco/5_eco_routed.odb $$eco/6_1_fill.odb before 0 0; \
	cp $$base/6_1_fill.sdc $$eco/6_1_fill.sdc; \
	cp $$base/6_final.sdc $$eco/6_final.sdc; \
	$(1) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) do-6_report do-gds; \
	checks after $$eco/6_final.odb 1
	test -s $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_final.odb
	test -s $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_final.gds
endef

.PHONY: subcarrier-eco top-eco

subcarrier-eco:
	$(call eco_stage,$(SUBCARRIER_ORFS),$(SUBCARRIER_BUILD),xpmc_subcarrier,subcarrier-eco)

# The top's configuration names no typical libraries, which the clock pin
# slew needs, so the partition's typical view joins the kit's here.
top-eco: ECO_CLOCK_EDITS = $(abspath flow/xpmc_top/eco_clock_edits.txt)
top-eco: ECO_GUIDES = $(abspath flow/xpmc_top/eco_guides.txt)
top-eco:
	$(call eco_stage,$(TOP_ORFS) TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_PARTITION_LIB_TYPICAL))',$(TOP_BUILD),xpmc_top,top-eco)

# Trial of the top ECO's clock edits on the flow's routed top with the
# sign-off's SPEF, one session a corner (flow/scripts/clock_edit_trial.tcl).
# Needs a sign-off run of that database in build/signoff_full/xpmc_top.
TRIAL_OUT ?= build/eco_trial
.PHONY: top-clock-trial
top-clock-trial:
	@set -e; mkdir -p $(TRIAL_OUT); \
	for entry in slow:WC:SS:max fast:BC:FF:min typical:TC:TT:max; do \
	  set -- $$(echo $$entry | tr : ' '); \
	  $(MAKE) --no-print-directory top-orfs ORFS_TARGET=run RUN_SCRIPT=$(abspath flow/scripts/clock_edit_trial.tcl) \
	    RUN_LOG_NAME_STEM=clock_trial_$$1 TOP_THREADS=2 CORNERS=$$2 \
	    TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_PARTITION_LIB_TYPICAL))' \
	    XPMC_TRIAL_ODB=6_final.odb XPMC_TRIAL_SDC=6_final.sdc \
	    XPMC_TRIAL_MODE_SDC=$(abspath constraints/xpmc_top.func.sdc) \
	    XPMC_TRIAL_SPEF=$(abspath build/signoff_full/xpmc_top/parasitics)/$$3.spef \
	    XPMC_TRIAL_EDITS=$(abspath flow/xpmc_top/eco_clock_edits.txt) XPMC_TRIAL_CHECK=$$4 \
	    > $(TRIAL_OUT)/$$1.log 2>&1 || { echo "top-clock-trial: $$1 failed, see $(TRIAL_OUT)/$$1.log"; exit 1; }; \
	  grep -q "^TRIAL done" $(TRIAL_OUT)/$$1.log || { echo "top-clock-trial: $$1 did not finish"; exit 1; }; \
	  grep "^TRIAL [ab]" $(TRIAL_OUT)/$$1.log | sed "s/^/$$1: /"; \
	done
