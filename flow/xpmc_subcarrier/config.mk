# xpmc_subcarrier partition, ORFS settings

export PLATFORM        = asap7
export DESIGN_NAME     = xpmc_subcarrier
export DESIGN_NICKNAME = xpmc_subcarrier

XPMC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
XPMC_HOOKS = $(XPMC_ROOT)/flow/xpmc_subcarrier
XPMC_SCRIPTS = $(XPMC_ROOT)/flow/scripts

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
# The partition's RTL is the file list of its design description
XPMC_DESIGN = $(XPMC_ROOT)/designs/xpmc_subcarrier.json
export VERILOG_FILES := $(addprefix $(XPMC_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XPMC_DESIGN)))
export SDC_FILE       = $(XPMC_ROOT)/constraints/xpmc_subcarrier.flow.sdc
export XPMC_FLOW_SDC  = $(SDC_FILE)
export XPMC_FUNC_SDC  = $(XPMC_ROOT)/constraints/xpmc_subcarrier.func.sdc

# Libraries
# LVT first gives the flops, clock gates and clock buffers. RVT is loaded for
# the port drivers of the constraints, and SLVT is held to 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER  = WC
export CORNERS = WC BC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The SRAMs have one typical view, which serves both corners.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# DONT_USE_CELLS is given on make's command line (mk/subcarrier.mk), because
# the platform sets it after this file. It adds DFFHQx4, which has no scan twin.
export SYNTH_SCRIPT            = $(XPMC_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export DFF_LIB_FILE            = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export XPMC_ICG_CELL           = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export XPMC_ICG_MIN_REGISTERS  = 8

# Floorplan
# The outline follows the TAPS = 3 netlist at the floorplan: 6,379 um2 of
# cells, taps, scan flops and SRAMs (51.3% of the TAPS = 4 core). At 53% that
# asks for 12,035 um2. The core is 320 rows (86.4 um) by 2,580 sites
# (139.32 um), 12,037 um2 or 53.0%, with 1.08 um to the die edge on every
# side, so the outline is 141.48 by 88.56 um, 1.6 to 1.
export DIE_AREA  = 0 0 141.48 88.56
export CORE_AREA = 1.08 1.08 140.4 87.48
export XPMC_ASPECT_RATIO = 1.6
export XPMC_START_UTILIZATION = 53
export XPMC_START_UTILIZATION_TOLERANCE = 1

export MACRO_PLACEMENT_TCL = $(XPMC_HOOKS)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(XPMC_HOOKS)/pdn.tcl
export POST_PDN_TCL        = $(XPMC_SCRIPTS)/post_pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export PRE_IO_PLACEMENT_TCL = $(XPMC_HOOKS)/pins.tcl

# Scan
export POST_FLOORPLAN_TCL            = $(XPMC_SCRIPTS)/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XPMC_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(XPMC_SCRIPTS)/scan_stitch.tcl
export XPMC_SCAN_ENABLE     = scan_en
export XPMC_SCAN_IN         = scan_in
export XPMC_SCAN_OUT        = scan_out
export XPMC_SCAN_CHAINS     = 8
export XPMC_SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt
export XPMC_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y

# Placement
export GPL_TIMING_DRIVEN      = 1
# Routability mode is off: with it, the placer spent 654 iterations moving its
# own congestion estimate from 1.113 to 1.089, while global route of that
# placement used 21% of M2 to M6 with no overflow.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_GLOBAL_PLACE_TCL   = $(XPMC_HOOKS)/error_fence.tcl
export POST_DETAIL_PLACE_TCL  = $(XPMC_HOOKS)/detail_place.tcl
# Our own placed report stands in for the stock metrics, which cost about a
# minute a stage
export SKIP_REPORT_METRICS    = 1

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(XPMC_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(XPMC_SCRIPTS)/post_cts.tcl
export XPMC_CTS_DETACH_MASTERS = fakeregfile_64x64 fakeregfile_128x64
export XPMC_CTS_DETACH_PINS    = rclk wclk
export XPMC_CLOCK_CELL_PADDING = 6

# Repair
# Hold inside a partition reads a few ps worse in flat timing than alone, and
# the first routed pass missed sign-off hold at an SRAM data pin by 1 ps at
# the fast corner with 10 ps here, so the flow repairs hold to 15 ps.
export HOLD_SLACK_MARGIN = 15
# The scan enable nets span the partition, and after routing their slew at
# the SE pins was up to 430 ps against 320. Repair keeps 30% in hand.
export SLEW_MARGIN = 30

# Own reports and checks
export XPMC_REPORT_DIR = $(WORK_HOME)/reports/placed
export XPMC_SLVT_MAX_PCT = 35
export XPMC_LIMITS = $(XPMC_ROOT)/signoff/xpmc_subcarrier.limits.toml
# Room for the tree and hold buffers, and in front of the SRAM pins for about
# five hold buffers on each input
export XPMC_PLACED_UTILIZATION_MAX = 65
export XPMC_PIN_CLEARANCE = 10
