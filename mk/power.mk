# Idle power check: gate-level activity of the idle and workload runs, power at the typical corner

POWER_BUILD ?= build/power
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Routed data of both levels. For placed data, point the databases at
# 3_place.odb and leave the netlists and SPEF empty: the netlists are then
# written from the databases and the parasitics estimated from placement.
POWER_PART_BASE ?= $(SUBCARRIER_RESULTS)
POWER_TOP_BASE  ?= $(TOP_FINAL)
POWER_PART_ODB     ?= $(POWER_PART_BASE)/6_final.odb
POWER_PART_NETLIST ?= $(POWER_PART_BASE)/6_final.v
POWER_PART_SPEF    ?= $(POWER_PART_BASE)/6_final.spef
POWER_TOP_ODB      ?= $(POWER_TOP_BASE)/6_final.odb
POWER_TOP_NETLIST  ?= $(POWER_TOP_BASE)/6_final.v
POWER_TOP_SPEF     ?= $(POWER_TOP_BASE)/6_final.spef
POWER_PART_LIB     ?= $(SUBCARRIER_VIEWS)/xpmc_subcarrier_typical.lib

# Cycles simulated at gate level. The idle window runs from after the reset
# and the drain that follows it to the end of the run. The workload window
# starts with the bench's throughput window, once all eight carry traffic.
POWER_IDLE_FROM     ?= 100
POWER_WORKLOAD_FROM ?= 600
POWER_WORKLOAD_CYCLES ?= 500
POWER_LIMIT_PCT ?= 14
POWER_JOBS ?= 3

POWER_SCOPES := --scope top=xpmc_top_tb.dut \
  $(foreach i,0 1 2 3 4 5 6 7,--scope u_subcarrier$(i)=xpmc_top_tb.dut.u_subcarrier$(i))
POWER_INSTANCES := u_subcarrier0 u_subcarrier1 u_subcarrier2 u_subcarrier3 \
  u_subcarrier4 u_subcarrier5 u_subcarrier6 u_subcarrier7

.PHONY: idle-power power-force

# Every call checks the inputs. The stamps change only when the inputs named
# in them change, so results from other data are never reused.
POWER_SIM_STAMP   := $(POWER_BUILD)/inputs_sim.txt
POWER_LEVEL_STAMP := $(POWER_BUILD)/inputs_power.txt

$(POWER_SIM_STAMP) $(POWER_LEVEL_STAMP) &: power-force
	@missing=0; for file in $(POWER_PART_ODB) $(POWER_TOP_ODB) $(POWER_PART_LIB) $(POWER_PART_NETLIST) \
	    $(POWER_TOP_NETLIST) $(POWER_PART_SPEF) $(POWER_TOP_SPEF) tests/cases/idle/length.hex \
	    tests/cases/workload/length.hex; do \
	  if [ ! -s $$file ]; then echo "IDLE_POWER FAIL: missing input $$file"; missing=1; fi; \
	done; exit $$missing
	@mkdir -p $(POWER_BUILD)
	@echo "$(POWER_PART_ODB) $(POWER_PART_NETLIST) $(POWER_TOP_ODB) $(POWER_TOP_NETLIST)" \
	  "$(POWER_IDLE_FROM) $(POWER_WORKLOAD_FROM) $(POWER_WORKLOAD_CYCLES)" > $(POWER_SIM_STAMP).new
	@echo "$(POWER_PART_SPEF) $(POWER_TOP_SPEF) $(POWER_PART_LIB)" > $(POWER_LEVEL_STAMP).new
	@for stamp in $(POWER_SIM_STAMP) $(POWER_LEVEL_STAMP); do \
	  cmp -s $$stamp.new $$stamp && rm $$stamp.new || mv $$stamp.new $$stamp; done

# The databases are copied first, because a flow run beside this one may
# rewrite them. Simulation and power then see the same netlist.
$(POWER_BUILD)/netlist/partition.odb: $(POWER_SIM_STAMP) $(POWER_PART_ODB)
	mkdir -p $(@D)
	cp $(POWER_PART_ODB) $@

$(POWER_BUILD)/netlist/top.odb: $(POWER_SIM_STAMP) $(POWER_TOP_ODB)
	mkdir -p $(@D)
	cp $(POWER_TOP_ODB) $@

# Netlists for simulation, the flow's own or written from the database
$(POWER_BUILD)/netlist/%.v: $(POWER_BUILD)/netlist/%.odb
	if [ -n "$(POWER_$(if $(filter top,$*),TOP,PART)_NETLIST)" ]; then \
	  cp $(POWER_$(if $(filter top,$*),TOP,PART)_NETLIST) $@; else \
	  echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $(@D)/$*.tcl; \
	  openroad -no_init -no_splash -exit -threads 1 $(@D)/$*.tcl > $(@D)/$*.log 2>&1; fi
	test -s $@

# Bench on the two gate netlists, with the kit's cell models
POWER_NETLISTS := $(POWER_BUILD)/netlist/top.v $(POWER_BUILD)/netlist/partition.v

$(POWER_BUILD)/sim/bench.vvp: $(POWER_NETLISTS) tb/xpmc_top_tb.sv scripts/power_dump.sv scripts/power_cells.py \
    sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v
	mkdir -p $(@D)
	python3 scripts/power_cells.py --kit $(POWER_PLATFORM)/verilog/stdcell --out $(@D)/cells.v \
	  $(addprefix --netlist ,$(POWER_NETLISTS))
	iverilog -g2012 -o $@ -s xpmc_top_tb -s power_dump tb/xpmc_top_tb.sv scripts/power_dump.sv \
	  $(POWER_NETLISTS) $(@D)/cells.v sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v > $(@D)/compile.log 2>&1 \
	  || { tail -20 $(@D)/compile.log; exit 1; }

# The idle run goes to its end and must pass. The workload stops after its
# window, and nothing may differ from the model up to there.
$(POWER_BUILD)/idle/activity.vcd: $(POWER_BUILD)/sim/bench.vvp $(POWER_SIM_STAMP) tests/cases/idle/stim.hex
	mkdir -p $(@D)
	length=$$(printf "%d" 0x$$(grep -v "^//" tests/cases/idle/length.hex)); \
	echo "$(POWER_IDLE_FROM).5 $$((length - 5)).5" > $(@D)/window_ns; \
	vvp -n $< +test=idle +power_vcd=$@ +power_from_ns=$(POWER_IDLE_FROM).5 \
	  +power_to_ns=$$((length - 5)).5 > $(@D)/sim.log 2>&1 || true
	@if grep -q "MISMATCH\|FAIL\|ERROR" $(@D)/sim.log || ! grep -q "^BENCH PASS" $(@D)/sim.log \
	    || ! grep -q "^POWER DUMP to" $(@D)/sim.log; then \
	  echo "IDLE_POWER FAIL: idle run on the gate netlists, see $(@D)/sim.log"; rm -f $@; exit 1; fi

$(POWER_BUILD)/workload/activity.vcd: $(POWER_BUILD)/sim/bench.vvp $(POWER_SIM_STAMP) tests/cases/workload/stim.hex
	mkdir -p $(@D)
	to=$$(($(POWER_WORKLOAD_FROM) + $(POWER_WORKLOAD_CYCLES))); \
	echo "$(POWER_WORKLOAD_FROM).5 $$to.5" > $(@D)/window_ns; \
	vvp -n $< +test=workload +power_vcd=$@ +power_from_ns=$(POWER_WORKLOAD_FROM).5 \
	  +power_to_ns=$$to.5 +power_stop > $(@D)/sim.log 2>&1 || true
	@if grep -q "MISMATCH\|FAIL\|ERROR" $(@D)/sim.log || ! grep -q "^POWER DUMP stop" $(@D)/sim.log; then \
	  echo "IDLE_POWER FAIL: workload run on the gate netlists, see $(@D)/sim.log"; rm -f $@; exit 1; fi

# Toggle counts and duty of every net, one table for each level's instance
$(POWER_BUILD)/%/tables/top.tsv: $(POWER_BUILD)/%/activity.vcd scripts/power_activity.py
	python3 scripts/power_activity.py $< --from-ns $$(cut -d' ' -f1 $(<D)/window_ns) \
	  --to-ns $$(cut -d' ' -f2 $(<D)/window_ns) $(POWER_SCOPES) --out $(@D) > $(<D)/activity.log 2>&1 \
	  || { cat $(<D)/activity.log; exit 1; }
	cat $(<D)/activity.log

POWER_TABLES := $(POWER_BUILD)/idle/tables/top.tsv $(POWER_BUILD)/workload/tables/top.tsv

POWER_LEVEL = PLATFORM_DIR=$(POWER_PLATFORM) openroad -no_init -no_splash -exit -threads 1 scripts/power_level.tcl

$(POWER_BUILD)/partition.tsv: $(POWER_TABLES) $(POWER_LEVEL_STAMP) scripts/power_level.tcl $(POWER_PART_SPEF)
	POWER_ODB=$(POWER_BUILD)/netlist/partition.odb POWER_SPEF=$(POWER_PART_SPEF) POWER_SDC=constraints/xpmc_subcarrier.func.sdc \
	POWER_WORK=$(POWER_BUILD)/partition POWER_INSTANCE_RUNS=workload \
	POWER_TABLES="$(foreach run,idle workload,$(foreach i,$(POWER_INSTANCES),$(run)/$(i)=$(POWER_BUILD)/$(run)/tables/$(i).tsv))" \
	POWER_OUT=$@.part $(POWER_LEVEL) > $(POWER_BUILD)/partition.log 2>&1 \
	  || { grep "POWER" $(POWER_BUILD)/partition.log; rm -f $@.part; exit 1; }
	mv $@.part $@

$(POWER_BUILD)/top.tsv: $(POWER_TABLES) $(POWER_LEVEL_STAMP) scripts/power_level.tcl $(POWER_TOP_SPEF) $(POWER_PART_LIB)
	POWER_ODB=$(POWER_BUILD)/netlist/top.odb POWER_SPEF=$(POWER_TOP_SPEF) POWER_SDC=constraints/xpmc_top.func.sdc \
	POWER_MACRO_LIBS=$(POWER_PART_LIB) POWER_WORK=$(POWER_BUILD)/top POWER_INSTANCE_RUNS=workload \
	POWER_TABLES="$(foreach run,idle workload,$(run)/top=$(POWER_BUILD)/$(run)/tables/top.tsv)" \
	POWER_OUT=$@.part $(POWER_LEVEL) > $(POWER_BUILD)/top.log 2>&1 \
	  || { grep "POWER" $(POWER_BUILD)/top.log; rm -f $@.part; exit 1; }
	mv $@.part $@

# Where the partition's workload power goes, averaged over the eight copies
$(POWER_BUILD)/partition_breakdown.txt: $(POWER_BUILD)/partition.tsv scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --out $@ $(foreach i,$(POWER_INSTANCES),$(POWER_BUILD)/partition/instances_workload_$(i).tsv)

idle-power:
	$(MAKE) --no-print-directory -j$(POWER_JOBS) $(POWER_BUILD)/partition.tsv $(POWER_BUILD)/top.tsv \
	  $(POWER_BUILD)/partition_breakdown.txt
	tclsh scripts/idle_power.tcl --limit $(POWER_LIMIT_PCT) --partition $(POWER_BUILD)/partition.tsv \
	  --top $(POWER_BUILD)/top.tsv --report $(POWER_BUILD)/idle_power.rpt \
	  --data "partition $(POWER_PART_ODB) $(if $(POWER_PART_SPEF),$(POWER_PART_SPEF),(no SPEF))" \
	  --data "top $(POWER_TOP_ODB) $(if $(POWER_TOP_SPEF),$(POWER_TOP_SPEF),(no SPEF))" \
	  --data "idle window $$(cat $(POWER_BUILD)/idle/window_ns) ns" \
	  --data "workload window $$(cat $(POWER_BUILD)/workload/window_ns) ns"
