# Hand-off views of both levels from their final routed databases
#
# Each database is a make variable, so a later one (the ECO's) can stand in:
#   make views SUBCARRIER_VIEW_ODB=<partition .odb> TOP_VIEW_ODB=<top .odb>
# The netlist, SPEF and GDS are taken from beside the database.

VIEW_MODES := func shift
VIEW_SPEF_CORNERS := slow typical fast
# SDC views are written at the slow corner
VIEW_SDC_CORNER := WC

SUBCARRIER_VIEW_NETLIST ?= $(SUBCARRIER_VIEW_ODB:.odb=.v)

TOP_VIEWS        := $(TOP_BUILD)/views
TOP_VIEW_ODB     ?= $(TOP_FINAL)/6_final.odb
TOP_VIEW_SPEF    ?= $(TOP_VIEW_ODB:.odb=.spef)
TOP_VIEW_NETLIST ?= $(TOP_VIEW_ODB:.odb=.v)
TOP_VIEW_GDS     ?= $(TOP_VIEW_ODB:.odb=.gds)

.PHONY: views views-subcarrier views-top check-abstract

views:
	$(MAKE) --no-print-directory views-subcarrier
	$(MAKE) --no-print-directory views-top

# One constraints session per mode; $(1) ORFS command, $(2) level, $(3) database,
# $(4) SPEF, $(5) views folder, $(6) log folder
define view_sdc
	@set -e; for mode in $(VIEW_MODES); do \
	  log=$(6)/view_sdc_$$mode.log; rm -f $$log; \
	  $(1) run RUN_SCRIPT=$(abspath flow/scripts/write_view_sdc.tcl) RUN_LOG_NAME_STEM=view_sdc_$$mode \
	    NUM_CORES=2 CORNERS=$(VIEW_SDC_CORNER) XPMC_VIEW_ODB=$(abspath $(3)) XPMC_VIEW_SPEF=$(abspath $(4)) \
	    XPMC_VIEW_MODE_SDC=$(abspath constraints/$(2).$$mode.sdc) \
	    XPMC_VIEW_SDC_OUT=$(abspath $(5))/$(2)_$$mode.sdc > /dev/null 2>&1 || true; \
	  if ! grep -q "FLW-0961" $$log; then echo "views: $(2) $$mode constraints failed, see $$log"; exit 1; fi; \
	done
endef

# Liberty per corner and the abstract, then netlist, SPEF and constraints
views-subcarrier:
	$(MAKE) --no-print-directory subcarrier-views
	@for file in $(SUBCARRIER_VIEW_NETLIST) $(SUBCARRIER_VIEW_SPEF); do \
	  test -s $$file || { echo "views: no $$file"; exit 1; }; done
	mkdir -p $(SUBCARRIER_VIEWS)
	cp $(SUBCARRIER_RESULTS)/xpmc_subcarrier.lef $(SUBCARRIER_VIEWS)/xpmc_subcarrier.lef
	cp $(SUBCARRIER_VIEW_NETLIST) $(SUBCARRIER_VIEWS)/xpmc_subcarrier.v
	for corner in $(VIEW_SPEF_CORNERS); do cp $(SUBCARRIER_VIEW_SPEF) $(SUBCARRIER_VIEWS)/xpmc_subcarrier_$$corner.spef; done
	$(call view_sdc,$(SUBCARRIER_ORFS),xpmc_subcarrier,$(SUBCARRIER_VIEW_ODB),$(SUBCARRIER_VIEW_SPEF),$(SUBCARRIER_VIEWS),$(SUBCARRIER_LOGS))
	$(MAKE) --no-print-directory check-abstract

# The GDS must hold the partition's layout, not an empty cell of its name.
views-top:
	@for file in $(TOP_VIEW_ODB) $(TOP_VIEW_NETLIST) $(TOP_VIEW_SPEF) $(TOP_VIEW_GDS); do \
	  test -s $$file || { echo "views: no $$file"; exit 1; }; done
	mkdir -p $(TOP_VIEWS)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); cell = layout.cell("xpmc_subcarrier"); \
	  shapes = 0 if cell is None else sum(not cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes()); \
	  print(f"views: xpmc_subcarrier in the top GDS has shapes on {shapes} layers"); sys.exit(0 if shapes else 1)' $(TOP_VIEW_GDS)
	cp $(TOP_VIEW_GDS) $(TOP_VIEWS)/xpmc_top.gds
	cp $(TOP_VIEW_NETLIST) $(TOP_VIEWS)/xpmc_top.v
	for corner in $(VIEW_SPEF_CORNERS); do cp $(TOP_VIEW_SPEF) $(TOP_VIEWS)/xpmc_top_$$corner.spef; done
	$(call view_sdc,$(TOP_ORFS),xpmc_top,$(TOP_VIEW_ODB),$(TOP_VIEW_SPEF),$(TOP_VIEWS),$(TOP_BUILD)/logs/asap7/xpmc_top/base)

# Abstract against the routed partition: pins, supply pins on the M6 straps,
# and an obstruction over everything on each routed layer
ABSTRACT_LEF ?= $(SUBCARRIER_VIEWS)/xpmc_subcarrier.lef
ABSTRACT_ODB ?= $(SUBCARRIER_VIEW_ODB)

check-abstract:
	@mkdir -p $(SUBCARRIER_VIEWS)
	@ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_ODB=$(ABSTRACT_ODB) ABSTRACT_POWER_LAYER=M6 \
	timeout 900 openroad -no_init -no_splash -threads 2 -exit scripts/check_abstract.tcl \
	  > $(SUBCARRIER_VIEWS)/check_abstract.log 2>&1 || true; \
	grep -h "^ABSTRACT" $(SUBCARRIER_VIEWS)/check_abstract.log || true; \
	grep -q "^ABSTRACT PASS" $(SUBCARRIER_VIEWS)/check_abstract.log
