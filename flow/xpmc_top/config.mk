# xpmc_top, ORFS settings

export PLATFORM        = asap7
export DESIGN_NAME     = xpmc_top
export DESIGN_NICKNAME = xpmc_top

XPMC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
XPMC_HOOKS = $(XPMC_ROOT)/flow/xpmc_top
XPMC_SCRIPTS = $(XPMC_ROOT)/flow/scripts

# Sources and constraints
# The partition is a black box here. slang reads every file all the same, so the
# SRAM models stand in for the macros that the partition's RTL names.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(XPMC_ROOT)/rtl/*.sv)) \
                        $(XPMC_ROOT)/sim/fakeregfile_64x64.v $(XPMC_ROOT)/sim/fakeregfile_128x64.v
export SYNTH_BLACKBOXES = xpmc_subcarrier
export SYNTH_CANONICALIZE_TCL = $(XPMC_HOOKS)/synth_canonicalize.tcl
export SDC_FILE       = $(XPMC_ROOT)/constraints/xpmc_top.flow.sdc
export XPMC_FLOW_SDC  = $(SDC_FILE)
export XPMC_FUNC_SDC  = $(XPMC_ROOT)/constraints/xpmc_top.func.sdc

# Libraries
# LVT first gives the flops, clock gates and clock buffers. RVT is loaded for the
# port drivers of the constraints.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER  = WC
export CORNERS = WC BC
# Partition views, given by mk/top.mk. They stay out of ADDITIONAL_LIBS, whose
# cells synthesis would take in place of the RTL module with its TAPS parameter.
export ADDITIONAL_LEFS = $(XPMC_PARTITION_LEF)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(XPMC_PARTITION_LIB_SLOW)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(XPMC_PARTITION_LIB_FAST)

# Synthesis
# DONT_USE_CELLS is given on make's command line (mk/top.mk), because the
# platform sets it after this file. It adds DFFHQx4, which has no scan twin.
export SYNTH_SCRIPT            = $(XPMC_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL      = 0
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export DFF_LIB_FILE            = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export XPMC_ICG_CELL           = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export XPMC_ICG_MIN_REGISTERS  = 8
# One partition_rst_n flop for each partition, not one shared
export XPMC_KEEP_REGISTERS     = xpmc_top_regs/partition_rst_n

# Floorplan
# Four partitions and five channels across, two rows with the spine between
# them and an edge of TOP_EDGE_UM outside each row (flow/scripts/top_die_area.tcl).
export DIE_AREA  := $(shell tclsh $(XPMC_SCRIPTS)/top_die_area.tcl $(XPMC_PARTITION_LEF) die)
export CORE_AREA := $(shell tclsh $(XPMC_SCRIPTS)/top_die_area.tcl $(XPMC_PARTITION_LEF) core)
export MACRO_PLACEMENT_TCL = $(XPMC_HOOKS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(XPMC_HOOKS)/pin_place.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(XPMC_HOOKS)/pdn.tcl
# The shared supply-via fix, then M7 blocked in a band just inside each
# partition's edges (flow/xpmc_top/post_pdn.tcl)
export POST_PDN_TCL        = $(XPMC_HOOKS)/post_pdn.tcl
export XPMC_PARTITION_M7_BAND_UM = 0.5
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# Scan
export POST_FLOORPLAN_TCL   = $(XPMC_SCRIPTS)/scan_insert.tcl
export XPMC_SCAN_STITCH_TCL = $(XPMC_SCRIPTS)/top_scan_stitch.tcl
export XPMC_SCAN_ENABLE     = scan_en
export XPMC_SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt
export XPMC_SCAN_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.45
export POST_GLOBAL_PLACE_TCL  = $(XPMC_HOOKS)/global_place.tcl

# Clock tree
# The partitions' clock pins stay on the tree: their views give the tree
# builder each partition's own insertion delay, which it balances against.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(XPMC_HOOKS)/pre_cts.tcl
export POST_CTS_TCL           = $(XPMC_SCRIPTS)/post_cts.tcl
export XPMC_CTS_DETACH_MASTERS =
export XPMC_CTS_DETACH_PINS    =
export XPMC_TREE_BALANCE_TCL   = $(XPMC_HOOKS)/clock_tree.tcl
export XPMC_PARTITION_CLOCK_BUFFER = BUFx24_ASAP7_75t_$(PRIMARY_VT_TAG)
# Every top register's group within this window of the mean after the tree,
# on placement parasitics (flow/xpmc_top/clock_tree.tcl): late groups move to
# an earlier net within the radius, behind buffers of their own, and early
# ones get buffers. The buffer is the global route's port-register edit's.
export XPMC_REGISTER_WINDOW_PS = 25
export XPMC_REGISTER_RADIUS_UM = 80
export XPMC_REGISTER_BUFFER    = BUFx2_ASAP7_75t_R
# The top registers' mean at least this far after the partitions' registers
# after the tree (flow/xpmc_top/clock_tree.tcl), for the hold of the paths
# from input ports to partition pins
export XPMC_TOP_REGISTER_LEAD_PS = 20

# Repair
# The second pass's sign-off read -0.72 ps of hold on a top scan path after
# repair to 10 ps, and -0.86 ps of setup at a clock gate's enable after
# repair to 0: both margins cover the difference between the flow's
# parasitics and sign-off's.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 10
# repair_design keeps slew 30% under the limit, as in the partition
export SLEW_MARGIN        = 30
# At 15 ps the tree stage's hold repair reached the default cap of 20% of the
# instances (4,607 buffers, RSZ-0060) with 49 ps still to go
export XPMC_HOLD_BUFFER_PERCENT = 35

# The global route's parasitics for the port registers' clock edits before
# the detailed route (make top-port-clocks)
export POST_GLOBAL_ROUTE_TCL = $(XPMC_HOOKS)/post_grt.tcl

# Finishing
# The partition GDS holds the SRAMs as empty cells.
export ADDITIONAL_GDS       = $(XPMC_PARTITION_GDS)
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(XPMC_HOOKS)/final_report.tcl
