# xpmc_subcarrier partition: ORFS from synthesis through global placement

SUBCARRIER_BUILD   := build/xpmc_subcarrier
SUBCARRIER_WORK    := $(abspath $(SUBCARRIER_BUILD))
SUBCARRIER_RESULTS := $(SUBCARRIER_BUILD)/results/asap7/xpmc_subcarrier/base
# Every routed build so far ran on 8 threads; a run repeats only at the same count
SUBCARRIER_THREADS := 8
# The partition's sign-off runs beside the top's flow in make signoff
SUBCARRIER_SIGNOFF_JOBS ?= 6
# Check sessions run beside sign-off's early run (about three threads) in CI
SUBCARRIER_CHECK_THREADS := 3
SIGNOFF ?= signoff

# The platform sets DONT_USE_CELLS after the design's settings, so the list
# goes on the command line. DFFHQx4 has no scan twin.
SUBCARRIER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SUBCARRIER_ORFS = mkdir -p $(SUBCARRIER_BUILD) && $(XPMC_FLOW_ENV) \
  $(MAKE) --no-print-directory -C $(SUBCARRIER_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/xpmc_subcarrier/config.mk) \
  WORK_HOME=$(SUBCARRIER_WORK) \
  NUM_CORES=$(SUBCARRIER_THREADS) \
  DONT_USE_CELLS='$(SUBCARRIER_DONT_USE)'

.PHONY: subcarrier-synth subcarrier-floorplan subcarrier-place subcarrier-reports subcarrier-check-floorplan \
        subcarrier-checks subcarrier-own-checks subcarrier-early ci-subcarrier subcarrier-orfs \
        subcarrier-cts subcarrier-route subcarrier-final subcarrier-m4-pads subcarrier-views subcarrier-views-guards subcarrier-signoff

subcarrier-synth:
	$(SUBCARRIER_ORFS) synth

subcarrier-floorplan:
	$(SUBCARRIER_ORFS) floorplan

subcarrier-place:
	$(SUBCARRIER_ORFS) place

subcarrier-cts:
	$(SUBCARRIER_ORFS) cts

subcarrier-route:
	$(SUBCARRIER_ORFS) route

# Final database, parasitics and GDS
subcarrier-final:
	$(SUBCARRIER_ORFS) finish

# ECO for a partition routed before flow/scripts/post_pdn.tcl: the supply
# vias' M4 pads are rewritten in 6_1_fill.odb (the old one is kept as
# 6_1_fill.odb.pre_m4pads), then the final report and GDS run again. On a
# database built with the hook it changes nothing.
subcarrier-m4-pads:
	@set -e; db=$(SUBCARRIER_RESULTS)/6_1_fill.odb; \
	cp $$db $$db.pre_m4pads; \
	XPMC_ECO_INPUT=$$db.pre_m4pads XPMC_ECO_OUTPUT=$$db \
	  openroad -no_init -no_splash -exit -threads 1 flow/scripts/m4_pads_eco.tcl > $(SUBCARRIER_LOGS)/m4_pads.log 2>&1; \
	grep -h "FLW-096\|M4 PADS" $(SUBCARRIER_LOGS)/m4_pads.log; \
	grep -q "^M4 PADS DONE" $(SUBCARRIER_LOGS)/m4_pads.log
	$(SUBCARRIER_ORFS) do-6_report do-gds
	test -s $(SUBCARRIER_RESULTS)/6_final.gds

# Hand-off views of the routed partition, each corner in a session of its own.
# SUBCARRIER_VIEW_ODB can point at a later database, such as the ECO's, or at
# an earlier stage with SUBCARRIER_VIEW_SPEF empty (placement parasitics). The
# input edges (ps) come from the kit's tables: BUFx2_ASAP7_75t_R at its
# smallest load for data pins, and the top's tree buffer BUFx24_ASAP7_75t_L
# into the clk pin's own load of about 10 fF. The three corners run side by
# side, each in its own session; each times its check values at five input
# edges (flow/scripts/write_views.tcl), about seven minutes a corner.
SUBCARRIER_VIEWS     := $(SUBCARRIER_BUILD)/views
SUBCARRIER_VIEW_ODB  ?= $(SUBCARRIER_RESULTS)/6_final.odb
SUBCARRIER_VIEW_SPEF ?= $(SUBCARRIER_VIEW_ODB:.odb=.spef)
SUBCARRIER_VIEW_THREADS ?= 3
SUBCARRIER_VIEW_CORNERS := slow:WC:16:16 typical:TC:10:12 fast:BC:7:10

subcarrier-views:
	@set -e; for entry in $(SUBCARRIER_VIEW_CORNERS); do \
	  set -- $$(echo $$entry | tr : ' '); view=$$1; corner=$$2; input_slew=$$3; clock_slew=$$4; \
	  log=$(SUBCARRIER_LOGS)/views_$$view.log; rm -f $$log $(SUBCARRIER_VIEWS)/xpmc_subcarrier_$$view.lib; \
	  { $(SUBCARRIER_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) RUN_LOG_NAME_STEM=views_$$view \
	    NUM_CORES=$(SUBCARRIER_VIEW_THREADS) CORNERS=$$corner XPMC_VIEW=$$view \
	    XPMC_VIEW_ODB=$(abspath $(SUBCARRIER_VIEW_ODB)) XPMC_VIEW_SPEF=$(abspath $(SUBCARRIER_VIEW_SPEF)) \
	    XPMC_VIEW_INPUT_SLEW=$$input_slew XPMC_VIEW_CLOCK_SLEW=$$clock_slew \
	    XPMC_VIEWS_DIR=$(abspath $(SUBCARRIER_VIEWS)) \
	    XPMC_VIEWS_LEF=$(abspath $(SUBCARRIER_RESULTS))/xpmc_subcarrier.lef > /dev/null 2>&1 || true; } & \
	done; wait; \
	for entry in $(SUBCARRIER_VIEW_CORNERS); do \
	  view=$${entry%%:*}; log=$(SUBCARRIER_LOGS)/views_$$view.log; \
	  grep -h "FLW-095[234789]\|FLW-0960" $$log || true; \
	  if ! grep -q "FLW-0951" $$log; then echo "subcarrier-views: $$view failed, see $$log"; exit 1; fi; \
	  test -s $(SUBCARRIER_VIEWS)/xpmc_subcarrier_$$view.lib; \
	done
	test -s $(SUBCARRIER_RESULTS)/xpmc_subcarrier.lef

# The view writer's guards FLW-0959 (a check row shorter than the row of
# edges) and FLW-0960 (no model template to place the table beside), each seen
# to stop the script on a spoiled input (flow/scripts/tests/views_guards.tcl),
# at the slow corner of the routed partition. Scratch output only.
SUBCARRIER_GUARDS := $(SUBCARRIER_BUILD)/views_guards
SUBCARRIER_GUARD_SCRIPT ?= flow/scripts/write_views.tcl

subcarrier-views-guards:
	@set -e; test -s $(SUBCARRIER_VIEW_ODB) || { echo "subcarrier-views-guards: no $(SUBCARRIER_VIEW_ODB)"; exit 1; }; \
	for entry in short_row:FLW-0959 no_template:FLW-0960; do \
	  case=$${entry%%:*}; log=$(SUBCARRIER_LOGS)/views_guard_$$case.log; rm -rf $$log $(SUBCARRIER_GUARDS)/$$case; \
	  { $(SUBCARRIER_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/tests/views_guards.tcl) RUN_LOG_NAME_STEM=views_guard_$$case \
	    NUM_CORES=$(SUBCARRIER_VIEW_THREADS) CORNERS=WC XPMC_VIEW=slow XPMC_GUARD_CASE=$$case \
	    XPMC_GUARD_SCRIPT=$(abspath $(SUBCARRIER_GUARD_SCRIPT)) \
	    XPMC_VIEW_ODB=$(abspath $(SUBCARRIER_VIEW_ODB)) XPMC_VIEW_SPEF=$(abspath $(SUBCARRIER_VIEW_SPEF)) \
	    XPMC_VIEW_INPUT_SLEW=16 XPMC_VIEW_CLOCK_SLEW=16 \
	    XPMC_VIEWS_DIR=$(abspath $(SUBCARRIER_GUARDS))/$$case \
	    XPMC_VIEWS_LEF=$(abspath $(SUBCARRIER_GUARDS))/$$case/xpmc_subcarrier.lef > /dev/null 2>&1 || true; } & \
	done; wait; \
	for entry in short_row:FLW-0959 no_template:FLW-0960; do \
	  case=$${entry%%:*}; code=$${entry##*:}; log=$(SUBCARRIER_LOGS)/views_guard_$$case.log; \
	  grep -q "XPMC GUARD CASE $$case" $$log || { echo "subcarrier-views-guards: $$case did not start, see $$log"; exit 1; }; \
	  if grep -q "FLW-0951" $$log; then echo "subcarrier-views-guards: $$case wrote its view, see $$log"; exit 1; fi; \
	  grep -h "ERROR $$code" $$log || { echo "subcarrier-views-guards: $$case did not stop with $$code, see $$log"; exit 1; }; \
	  echo "subcarrier-views-guards: $$case stopped with $$code"; \
	done

subcarrier-signoff:
	$(SIGNOFF) run signoff/xpmc_subcarrier.toml -j $(SUBCARRIER_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_full/xpmc_subcarrier

# Any other ORFS target, for example: make subcarrier-orfs ORFS_TARGET=clean_place
subcarrier-orfs:
	$(SUBCARRIER_ORFS) $(ORFS_TARGET)

subcarrier-reports:
	$(SUBCARRIER_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_placed.tcl) RUN_LOG_NAME_STEM=report_placed \
	  NUM_CORES=$(SUBCARRIER_CHECK_THREADS)

# One session for each mode's constraints. The run target pipes OpenROAD
# through tee, so the verdict is read from the log: it must end in CHECK PASS
# and hold no warning between the constraint markers.
SUBCARRIER_LOGS := $(SUBCARRIER_BUILD)/logs/asap7/xpmc_subcarrier/base

subcarrier-checks:
	@set -e; for entry in func:1:1 flow:1:0 shift:0:0; do \
	  mode=$${entry%%:*}; \
	  log=$(SUBCARRIER_LOGS)/check_$$mode.log; \
	  rm -f $$log; \
	  flags=$${entry#*:}; \
	  $(SUBCARRIER_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_flow.tcl) \
	    XPMC_CHECK_SDC=$(abspath constraints/xpmc_subcarrier.$$mode.sdc) \
	    XPMC_CHECK_SETUP=$${flags%:*} XPMC_CHECK_LAYOUT=$${flags#*:} \
	    RUN_LOG_NAME_STEM=check_$$mode NUM_CORES=$(SUBCARRIER_CHECK_THREADS) > /dev/null 2>&1 || true; \
	  grep -h "CHECK" $$log || true; \
	  if awk '/^CHECK constraints \//{inside=1} /^CHECK constraints read/{inside=0} \
	          inside && /\[WARNING/{print "CHECK FAIL: " $$0; bad=1} END{exit !bad}' $$log; then \
	    echo "subcarrier-checks: $$mode constraints raised warnings"; exit 1; fi; \
	  if ! grep -q "^CHECK PASS" $$log; then \
	    echo "subcarrier-checks: $$mode failed, see $$log"; exit 1; fi; \
	done

subcarrier-check-floorplan:
	@log=$(SUBCARRIER_LOGS)/check_floorplan.log; rm -f $$log; \
	$(SUBCARRIER_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan NUM_CORES=$(SUBCARRIER_CHECK_THREADS) > /dev/null 2>&1 || true; \
	grep -h "^FLOORPLAN" $$log || true; \
	grep -q "^FLOORPLAN PASS" $$log

subcarrier-early:
	$(SIGNOFF) run signoff/xpmc_subcarrier.toml --early $(SUBCARRIER_RESULTS)/3_place.odb \
	  --out $(SUBCARRIER_BUILD)/signoff_early

# CI: the partition through global placement, then its own checks beside
# sign-off's early run
ci-subcarrier:
	$(MAKE) --no-print-directory subcarrier-place
	$(MAKE) --no-print-directory -j2 subcarrier-own-checks subcarrier-early

subcarrier-own-checks:
	$(MAKE) --no-print-directory subcarrier-checks
	$(MAKE) --no-print-directory subcarrier-check-floorplan
	$(MAKE) --no-print-directory subcarrier-reports
