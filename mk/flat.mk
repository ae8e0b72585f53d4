# Flat timing of the top with the eight partitions by their cells

FLAT_OUT     ?= build/flat
FLAT_THREADS ?= 3
FLAT_PATHS   ?= 5
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast

# Routed netlists and SPEF of both levels
FLAT_TOP_RESULTS       ?= $(TOP_FINAL)
FLAT_PARTITION_RESULTS ?= build/xpmc_subcarrier/results/asap7/xpmc_subcarrier/base
FLAT_TOP_NETLIST       ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF          ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_RESULTS)/6_final.v
FLAT_PARTITION_SPEF    ?= $(FLAT_PARTITION_RESULTS)/6_final.spef

# FLAT_PARASITICS=estimated times placed or globally routed databases instead,
# with netlists and estimated SPEF written under $(FLAT_OUT)/estimated. Its
# figures serve development only.
FLAT_PARASITICS    ?= spef
FLAT_TOP_ODB       ?= $(TOP_RESULTS)/3_place.odb
FLAT_TOP_ESTIMATE  ?= placement
FLAT_PARTITION_ODB ?= $(FLAT_PARTITION_RESULTS)/3_place.odb
FLAT_PARTITION_ESTIMATE ?= placement

# Libraries of each corner. The SRAMs have one typical view, read at both.
FLAT_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLAT_LIB_DIR      := $(FLAT_PLATFORM_DIR)/lib/NLDM
flat_cell_libs = $(foreach vt,LVT RVT SLVT, \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
FLAT_SRAM_LIBERTY ?= $(FLAT_LIB_DIR)/fakeregfile_64x64.lib $(FLAT_LIB_DIR)/fakeregfile_128x64.lib
FLAT_LIBERTY_SLOW ?= $(call flat_cell_libs,SS) $(FLAT_SRAM_LIBERTY)
FLAT_LIBERTY_FAST ?= $(call flat_cell_libs,FF) $(FLAT_SRAM_LIBERTY)

FLAT_SDC_FUNC  ?= constraints/xpmc_top.func.sdc
FLAT_SDC_SHIFT ?= constraints/xpmc_top.shift.sdc

.PHONY: flat-timing

flat-timing:
	@FLAT_OUT='$(FLAT_OUT)' FLAT_THREADS='$(FLAT_THREADS)' FLAT_PATHS='$(FLAT_PATHS)' \
	FLAT_MODES='$(FLAT_MODES)' FLAT_CORNERS='$(FLAT_CORNERS)' FLAT_PARASITICS='$(FLAT_PARASITICS)' \
	FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	FLAT_PARTITION_NETLIST='$(FLAT_PARTITION_NETLIST)' FLAT_PARTITION_SPEF='$(FLAT_PARTITION_SPEF)' \
	FLAT_TOP_ODB='$(FLAT_TOP_ODB)' FLAT_TOP_ESTIMATE='$(FLAT_TOP_ESTIMATE)' \
	FLAT_PARTITION_ODB='$(FLAT_PARTITION_ODB)' FLAT_PARTITION_ESTIMATE='$(FLAT_PARTITION_ESTIMATE)' \
	FLAT_PLATFORM_DIR='$(FLAT_PLATFORM_DIR)' \
	FLAT_LIBERTY_SLOW='$(strip $(FLAT_LIBERTY_SLOW))' FLAT_LIBERTY_FAST='$(strip $(FLAT_LIBERTY_FAST))' \
	FLAT_SDC_FUNC='$(FLAT_SDC_FUNC)' FLAT_SDC_SHIFT='$(FLAT_SDC_SHIFT)' \
	scripts/flat_timing.sh
