# xpmc_top: ORFS with the eight partitions as hardened macros, and the early IR run of the top grid

TOP_BUILD   := build/xpmc_top
TOP_WORK    := $(abspath $(TOP_BUILD))
TOP_RESULTS := $(TOP_BUILD)/results/asap7/xpmc_top/base
# The routed top that sign-off and our own scripts read: the ECO's result
# (make top-eco, mk/eco.mk) on the flow's routed database
TOP_FINAL   ?= $(TOP_BUILD)/results/asap7/xpmc_top/eco
# Every routed build so far ran on 8 threads; a run repeats only at the same count
TOP_THREADS := 8
TOP_SIGNOFF_JOBS ?= 8

# Partition views from the partition flow. Until it writes its abstract, point
# these at a provisional one on the command line.
TOP_PARTITION_LEF          ?= build/xpmc_subcarrier/results/asap7/xpmc_subcarrier/base/xpmc_subcarrier.lef
TOP_PARTITION_LIB_SLOW     ?= build/xpmc_subcarrier/views/xpmc_subcarrier_slow.lib
TOP_PARTITION_LIB_TYPICAL  ?= build/xpmc_subcarrier/views/xpmc_subcarrier_typical.lib
TOP_PARTITION_LIB_FAST     ?= build/xpmc_subcarrier/views/xpmc_subcarrier_fast.lib
TOP_PARTITION_GDS          ?= build/xpmc_subcarrier/results/asap7/xpmc_subcarrier/base/6_final.gds

# Floorplan sizes, read by the flow hooks and the IR run
export TOP_CHANNEL_UM := 9.95
export TOP_SPINE_UM   := 20
export TOP_EDGE_UM    := 5

# The platform sets DONT_USE_CELLS after the design's settings, so the list
# goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = mkdir -p $(TOP_BUILD) && $(XPMC_FLOW_ENV) \
  $(MAKE) --no-print-directory -C $(TOP_BUILD) -f $(FLOW_HOME)/Makefile \
  TOP_CHANNEL_UM=$(TOP_CHANNEL_UM) TOP_SPINE_UM=$(TOP_SPINE_UM) TOP_EDGE_UM=$(TOP_EDGE_UM) \
  DESIGN_CONFIG=$(abspath flow/xpmc_top/config.mk) \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  XPMC_PARTITION_LEF=$(abspath $(TOP_PARTITION_LEF)) \
  XPMC_PARTITION_LIB_SLOW=$(abspath $(TOP_PARTITION_LIB_SLOW)) \
  XPMC_PARTITION_LIB_FAST=$(abspath $(TOP_PARTITION_LIB_FAST)) \
  XPMC_PARTITION_GDS=$(abspath $(TOP_PARTITION_GDS))

.PHONY: top-power top-reroute top-synth top-floorplan top-place top-cts top-route top-final top-signoff top-orfs top-ir-early top-bumps top-placed-timing top-early

top-synth:
	$(TOP_ORFS) synth

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place

top-cts:
	$(TOP_ORFS) cts

top-route:
	$(TOP_ORFS) route

# The flow to its global route, the port registers' clock edits on it
# (make top-port-clocks, mk/eco.mk), then the detailed route and the rest
# The flow goes on to the final report and GDS whatever its detailed route
# left, and the top's sign-off then fails on it an hour or more later (the
# clean checkout of 6129564 left one M6 short, runs/clean_checkout_6129564.rst):
# the step fails here on any violation in the route's report (TOP_ROUTE_DRC,
# below), or on no report.
top-final:
	$(TOP_ORFS) grt
	$(MAKE) --no-print-directory top-port-clocks
	$(TOP_ORFS) finish
	@test -f $(TOP_ROUTE_DRC) || { echo "top-final: no detailed-route report $(TOP_ROUTE_DRC)"; exit 1; }; \
	count=$$(grep -c "^violation type:" $(TOP_ROUTE_DRC) || true); \
	echo "top-final: the detailed route left $$count violations ($(TOP_ROUTE_DRC))"; \
	if [ "$$count" != 0 ]; then grep -A2 "^violation type:" $(TOP_ROUTE_DRC) | head -n 12; exit 1; fi

top-signoff:
	$(SIGNOFF) run signoff/xpmc_top.toml -D top=$(TOP_FINAL) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_full/xpmc_top

# The sign-off's power check alone, whose table the IR sum reads. The whole
# sign-off takes over an hour longer on the top, most of it in DRC.
# The power check counts each partition with the power of the partition's own
# sign-off run, which it finds beside the top's output folder; without it the
# partitions count nothing in its total (14.6 mW in the release run, against
# 376.5 mW), so the run's log must say that it found it. The per-instance
# table that the IR sum reads was the same either way there (the partitions'
# rows are 0 in both; the sum takes them from the partition's own table).
top-power:
	mkdir -p build/signoff_power
	ln -sfn ../signoff_full/xpmc_subcarrier build/signoff_power/xpmc_subcarrier
	$(SIGNOFF) run signoff/xpmc_top.toml -D top=$(TOP_FINAL) --only power -j 2 --out build/signoff_power/xpmc_top \
	  > build/signoff_power/xpmc_top.log 2>&1; rc=$$?; cat build/signoff_power/xpmc_top.log; exit $$rc
	grep -q "each xpmc_subcarrier counts with the .* mW of its own run" build/signoff_power/xpmc_top.log

# Any other ORFS target, for example: make top-orfs ORFS_TARGET=clean_floorplan
top-orfs:
	$(TOP_ORFS) $(ORFS_TARGET)

# Static IR drop of the bare top grid at the planned partition and spine power.
# The maps need the GUI, which -exit closes at the end of the script or on an error.
top-ir-early:
	mkdir -p $(TOP_BUILD)/ir_early
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_DIR=flow IR_DIR=$(TOP_BUILD)/ir_early \
	PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB=$(TOP_PARTITION_LIB_TYPICAL) \
	MACRO_ROWS_HALO_X=1.08 MACRO_ROWS_HALO_Y=1.08 QT_QPA_PLATFORM=offscreen \
	openroad -gui -exit -no_init -no_splash -threads $(TOP_THREADS) \
	  scripts/ir_early.tcl > $(TOP_BUILD)/ir_early/run.log 2>&1
	grep -q "^ir_early: done" $(TOP_BUILD)/ir_early/run.log
	cd $(TOP_BUILD)/ir_early && montage -font DejaVu-Sans -pointsize 22 \
	  -label "VDD drop on M7" ir_VDD.png -label "VSS drop on M7" ir_VSS.png \
	  -tile 1x2 -geometry +0+4 -background white ir_map.png

# Bump sources into the [power] table of signoff/xpmc_top.toml, from the grid
# of the top's floorplan, so they follow the die
top-bumps:
	BUMP_DIR=$(TOP_BUILD)/bumps BUMP_TOML=signoff/xpmc_top.toml SUPPLY_V=0.70 \
	openroad -no_init -no_splash -exit -threads $(TOP_THREADS) \
	  -db $(TOP_RESULTS)/2_floorplan.odb flow/scripts/top_bumps.tcl

# Placed timing in the functional mode at the slow corner (ideal clocks)
TOP_SLOW_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
  $(TOP_PARTITION_LIB_SLOW)

top-placed-timing:
	mkdir -p $(TOP_BUILD)/placed_timing
	ODB=$(TOP_RESULTS)/3_place.odb MODE_SDC=constraints/xpmc_top.func.sdc \
	CORNER_LIBS="$(TOP_SLOW_LIBS)" REPORT=$(TOP_BUILD)/placed_timing/func_slow.txt \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -exit -threads $(TOP_THREADS) flow/scripts/top_placed_timing.tcl \
	  > $(TOP_BUILD)/placed_timing/func_slow.log 2>&1
	cat $(TOP_BUILD)/placed_timing/func_slow.txt

# Constraints and taps of the placed top against its limits. TOP_SIGNOFF_VARS can
# point the partition views elsewhere, for example -D partition_views=DIR.
top-early:
	signoff run signoff/xpmc_top.toml --early $(TOP_RESULTS)/3_place.odb \
	  --out $(TOP_BUILD)/signoff_early $(TOP_SIGNOFF_VARS)

# Scripted ECO for nets that the detailed router left with violations (the
# fourth pass: one M6 short at a partition pin). The routed and filled
# database is kept as 6_1_fill.odb.pre_reroute, the nets of the router's
# report are routed again alone, and the final report and GDS run again.
TOP_ROUTE_DRC := $(TOP_BUILD)/reports/asap7/xpmc_top/base/5_route_drc.rpt
top-reroute:
	@set -e; db=$(TOP_RESULTS)/6_1_fill.odb; log=$(TOP_BUILD)/logs/asap7/xpmc_top/base/reroute.log; \
	test -s $(TOP_ROUTE_DRC) || { echo "top-reroute: no violation in $(TOP_ROUTE_DRC)"; exit 1; }; \
	test -s $$db.pre_reroute || cp $$db $$db.pre_reroute; rm -f $$log; \
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/reroute_nets.tcl) RUN_LOG_NAME_STEM=reroute \
	  XPMC_REROUTE_INPUT=$(abspath $(TOP_RESULTS))/6_1_fill.odb.pre_reroute XPMC_REROUTE_OUTPUT=$(abspath $(TOP_RESULTS))/6_1_fill.odb \
	  XPMC_REROUTE_DRC=$(abspath $(TOP_ROUTE_DRC)) > /dev/null 2>&1 || true; \
	grep -h "^REROUTE" $$log || true; \
	grep -q "^REROUTE done" $$log || { echo "top-reroute: failed, see $$log"; exit 1; }
	$(TOP_ORFS) do-6_report do-gds
	test -s $(TOP_RESULTS)/6_final.gds
