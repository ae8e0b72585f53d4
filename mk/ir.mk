# Per-instance IR sum: each partition copy's own drop plus the top's drop where it feeds it

IR_DIR     := build/ir
IR_THREADS := 3
IR_SCALE   := 1.25
IR_LIMIT   := 3.0
IR_CURRENT := 1.0
IR_SUPPLY  := 0.70

# Layers whose part of the drop is taken, as in ir-trial, at the top's worst tap and at each
# partition analysis's worst instance; empty for none
IR_ZERO           ?=
IR_PARTITION_ZERO ?=

IR_PARTITION_ODB   ?= $(SUBCARRIER_BUILD)/results/asap7/xpmc_subcarrier/base/6_final.odb
IR_TOP_ODB         ?= $(TOP_FINAL)/6_final.odb
IR_TOP_TOML        ?= signoff/xpmc_top.toml
IR_BUMP_SCRIPT     ?= flow/scripts/top_bumps.tcl
IR_MACRO_LIMITS    ?= signoff/xpmc_subcarrier.limits.toml

# Sign-off's workload power of each level. IR_PARTITION_POWER=estimate (or IR_TOP_POWER)
# takes default activity on the database and its SDC instead, and the report says so.
IR_PARTITION_POWER ?= build/signoff_full/xpmc_subcarrier/power/instances.tsv
IR_TOP_POWER       ?= build/signoff_power/xpmc_top/power/instances.tsv
IR_PARTITION_SDC   ?= $(basename $(IR_PARTITION_ODB)).sdc
IR_TOP_SDC         ?= $(basename $(IR_TOP_ODB)).sdc

# Steady load: the idle check's instance tables of the workload window, one for each copy,
# with the SRAMs at their specified power alone. Its netlist copies must equal the databases
# above, so make idle-power must have run on the same builds.
IR_STEADY_TOP_POWER = $(POWER_BUILD)/top/instances_workload_top.tsv
IR_STEADY_PARTITION_POWER = $(foreach copy,$(POWER_INSTANCES),$(copy)=$(POWER_BUILD)/partition/instances_workload_$(copy).tsv)

IR_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
IR_TT_LIBS    = $(wildcard $(IR_LIB_DIR)/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*) \
  $(IR_LIB_DIR)/fakeregfile_64x64.lib $(IR_LIB_DIR)/fakeregfile_128x64.lib
IR_OPENROAD   = openroad -no_init -no_splash -exit -threads $(IR_THREADS)
IR_PARTITION_TSV = $(if $(filter estimate,$(IR_PARTITION_POWER)),$(IR_DIR)/power_partition.tsv,$(IR_PARTITION_POWER))
IR_TOP_TSV       = $(if $(filter estimate,$(IR_TOP_POWER)),$(IR_DIR)/power_top.tsv,$(IR_TOP_POWER))

# Every stage must also end on its own done line, so that a session which stops early
# never passes.
IR_STAGE = run() { stage=$$1; log=$(IR_DIR)/$$1.log; shift; "$$@" > $$log 2>&1; status=$$?; \
  grep "^ir_sum[_a-z]*: " $$log | grep -v ": done$$"; \
  if [ $$status -ne 0 ] || ! grep -q "^ir_sum[_a-z]*: done$$" $$log; then \
    echo "ir-sum: stage $$stage failed, see $$log"; tail -3 $$log; exit 1; fi; }

# Partition, top and sum of one load: name, partition power, top power, SRAM power, kinds
IR_LOAD = $(IR_STAGE); load() { \
  mkdir -p $(IR_DIR)/$$1; \
  run $$1/partition env IR_DIR=$(IR_DIR)/$$1 SUPPLY_V=$(IR_SUPPLY) POWER_SCALE=$(IR_SCALE) PARTITION_ODB=$(IR_PARTITION_ODB) \
    PARTITION_ZERO_LAYERS="$(IR_PARTITION_ZERO)" SRAM_POWER=$$4 \
    PARTITION_POWER="$$2" MACRO_LIMITS=$(IR_MACRO_LIMITS) POINTS=$(IR_DIR)/points.csv \
    $(IR_OPENROAD) scripts/ir_sum_partition.tcl; \
  run $$1/top env IR_DIR=$(IR_DIR)/$$1 SUPPLY_V=$(IR_SUPPLY) POWER_SCALE=$(IR_SCALE) TOP_ODB=$(IR_TOP_ODB) ZERO_LAYERS="$(IR_ZERO)" \
    TOP_POWER=$$3 SRAM_POWER=$$4 MACRO_LIMITS=$(IR_MACRO_LIMITS) TOP_TOML=$(IR_TOP_TOML) POINTS=$(IR_DIR)/points.csv \
    $(IR_OPENROAD) scripts/ir_sum_top.tcl; \
  LOAD=$$1 IR_DIR=$(IR_DIR)/$$1 SUPPLY_V=$(IR_SUPPLY) POWER_SCALE=$(IR_SCALE) LIMIT_PCT=$(IR_LIMIT) CURRENT_PCT=$(IR_CURRENT) \
    POINTS=$(IR_DIR)/points.csv BUMPS=$(IR_DIR)/bumps.csv BUMP_POINTS=$(IR_DIR)/bump_points.csv \
    MACRO_LIMITS=$(IR_MACRO_LIMITS) SRAM_POWER=$$4 PARTITION_POWER="$$2" TOP_POWER=$$3 PARTITION_ODB=$(IR_PARTITION_ODB) TOP_ODB=$(IR_TOP_ODB) \
    PARTITION_POWER_KIND=$$5 TOP_POWER_KIND=$$6 tclsh scripts/ir_sum.tcl; }

.PHONY: ir-sum ir-trial

# Two loads, each at IR_SCALE: sign-off's power table, which averages the whole bench run
# with each SRAM's specified power added to its model's, and the steady workload window by
# copy with the SRAMs at their specified power alone. The sum passes only when both pass.
# Each load also adds up its source point currents by bump, with the bumps laid out by
# IR_BUMP_SCRIPT on the top database. The two loads run side by side.
ir-sum:
	@for input in $(IR_PARTITION_ODB) $(IR_TOP_ODB) $(IR_TOP_TOML) $(IR_BUMP_SCRIPT) $(IR_MACRO_LIMITS) \
	  $(if $(filter estimate,$(IR_PARTITION_POWER)),$(IR_PARTITION_SDC),$(IR_PARTITION_POWER)) \
	  $(if $(filter estimate,$(IR_TOP_POWER)),$(IR_TOP_SDC),$(IR_TOP_POWER)) \
	  $(IR_STEADY_TOP_POWER) $(foreach entry,$(IR_STEADY_PARTITION_POWER),$(lastword $(subst =, ,$(entry)))) \
	  $(POWER_BUILD)/workload/window_ns $(POWER_BUILD)/netlist/partition.odb $(POWER_BUILD)/netlist/top.odb; do \
	  if [ ! -s $$input ]; then echo "ir-sum: missing input $$input"; exit 1; fi; done
	@cmp -s $(POWER_BUILD)/netlist/partition.odb $(IR_PARTITION_ODB) || \
	  { echo "ir-sum: the steady load's partition ($(POWER_BUILD)/netlist/partition.odb) is not $(IR_PARTITION_ODB)"; exit 1; }
	@cmp -s $(POWER_BUILD)/netlist/top.odb $(IR_TOP_ODB) || \
	  { echo "ir-sum: the steady load's top ($(POWER_BUILD)/netlist/top.odb) is not $(IR_TOP_ODB)"; exit 1; }
	rm -rf $(IR_DIR)/signoff $(IR_DIR)/steady $(IR_DIR)/*.out $(IR_DIR)/*.rc $(IR_DIR)/*.log $(IR_DIR)/ir_sum.rpt $(IR_DIR)/power_*.tsv \
	  $(IR_DIR)/points.csv $(IR_DIR)/bumps.csv $(IR_DIR)/bump_points.csv $(IR_DIR)/bump_layout
	mkdir -p $(IR_DIR)
	@$(IR_STAGE); \
	if [ "$(IR_PARTITION_POWER)" = estimate ]; then \
	  run power_partition env POWER_LIBS="$(IR_TT_LIBS)" POWER_ODB=$(IR_PARTITION_ODB) POWER_SDC=$(IR_PARTITION_SDC) \
	    POWER_TSV=$(IR_PARTITION_TSV) $(IR_OPENROAD) scripts/ir_sum_power.tcl; fi; \
	if [ "$(IR_TOP_POWER)" = estimate ]; then \
	  run power_top env POWER_LIBS="$(IR_TT_LIBS)" POWER_ODB=$(IR_TOP_ODB) POWER_SDC=$(IR_TOP_SDC) \
	    POWER_TSV=$(IR_TOP_TSV) $(IR_OPENROAD) scripts/ir_sum_power.tcl; fi; \
	run points env TOP_ODB=$(IR_TOP_ODB) PARTITION_NAME=xpmc_subcarrier POINTS=$(IR_DIR)/points.csv \
	  TOP_TOML=$(IR_TOP_TOML) BUMP_SCRIPT=$(IR_BUMP_SCRIPT) BUMP_DIR=$(IR_DIR)/bump_layout SUPPLY_V=$(IR_SUPPLY) \
	  BUMPS=$(IR_DIR)/bumps.csv BUMP_POINTS=$(IR_DIR)/bump_points.csv $(IR_OPENROAD) scripts/ir_sum_points.tcl
	@echo "ir-sum: steady load from the workload window $$(cat $(POWER_BUILD)/workload/window_ns) ns in $(POWER_BUILD)"
	@$(IR_LOAD); failed=""; \
	( load signoff "$(IR_PARTITION_TSV)" $(IR_TOP_TSV) added \
	  $(if $(filter estimate,$(IR_PARTITION_POWER)),estimate,run_average) $(if $(filter estimate,$(IR_TOP_POWER)),estimate,run_average) \
	  > $(IR_DIR)/signoff.out 2>&1; echo $$? > $(IR_DIR)/signoff.rc ) & \
	( load steady "$(IR_STEADY_PARTITION_POWER)" $(IR_STEADY_TOP_POWER) replaced steady_window steady_window \
	  > $(IR_DIR)/steady.out 2>&1; echo $$? > $(IR_DIR)/steady.rc ) & \
	wait; \
	for name in signoff steady; do \
	  cat $(IR_DIR)/$$name.out; \
	  [ "$$(cat $(IR_DIR)/$$name.rc 2> /dev/null)" = 0 ] || failed="$$failed $$name"; \
	done; \
	cat $(IR_DIR)/signoff/ir_sum.rpt $(IR_DIR)/steady/ir_sum.rpt > $(IR_DIR)/ir_sum.rpt 2> /dev/null; \
	if [ -n "$$failed" ]; then echo "ir-sum: FAIL, load$$failed" | tee -a $(IR_DIR)/ir_sum.rpt; exit 1; fi; \
	echo "ir-sum: PASS, both loads" | tee -a $(IR_DIR)/ir_sum.rpt

# Top grid on a database before routing, with the top's sign-off loads, resistances and bump
# sources at the workload power. IR_TRIAL_PDN empty keeps the database's own grid.
# IR_TRIAL_ZERO lists the layers (joined by commas into one step) whose part of the worst drop
# is taken, top down.
IR_TRIAL_DIR   ?= build/ir_dev/trial
IR_TRIAL_ODB   ?= build/xpmc_top/results/asap7/xpmc_top/base/3_place.odb
IR_TRIAL_PDN   ?= flow/xpmc_top/pdn.tcl
IR_TRIAL_BUMPS ?= flow/scripts/top_bumps.tcl
IR_TRIAL_SCALE ?= 1.0
IR_TRIAL_ZERO  ?= M9 V8,M8 V7 M7,V6 M6

ir-trial:
	@for input in $(IR_TRIAL_ODB) $(IR_PARTITION_POWER) $(IR_TOP_POWER) $(IR_MACRO_LIMITS); do \
	  if [ ! -s $$input ]; then echo "ir-trial: missing input $$input"; exit 1; fi; done
	rm -rf $(IR_TRIAL_DIR)
	mkdir -p $(IR_TRIAL_DIR)
	IR_DIR=$(IR_TRIAL_DIR) SUPPLY_V=$(IR_SUPPLY) POWER_SCALE=$(IR_TRIAL_SCALE) TOP_ODB=$(IR_TRIAL_ODB) \
	  PDN_TCL=$(IR_TRIAL_PDN) BUMP_TCL=$(IR_TRIAL_BUMPS) ZERO_LAYERS="$(IR_TRIAL_ZERO)" \
	  PARTITION_POWER=$(IR_PARTITION_POWER) TOP_POWER=$(IR_TOP_POWER) MACRO_LIMITS=$(IR_MACRO_LIMITS) \
	  $(IR_OPENROAD) scripts/ir_trial.tcl > $(IR_TRIAL_DIR)/run.log 2>&1; status=$$?; \
	  grep "^ir_trial: " $(IR_TRIAL_DIR)/run.log | grep -v ": done$$"; \
	  if [ $$status -ne 0 ] || ! grep -q "^ir_trial: done$$" $(IR_TRIAL_DIR)/run.log; then \
	    echo "ir-trial: failed, see $(IR_TRIAL_DIR)/run.log"; tail -3 $(IR_TRIAL_DIR)/run.log; exit 1; fi
