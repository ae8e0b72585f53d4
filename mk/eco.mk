# ECO stage on the routed database of either level: hold in both modes, slew
# and clock slew, an incremental route, then the final report and GDS

ECO_VARIANT  ?= eco
# The flow variant whose routed database the ECO starts from
ECO_BASE     ?= base
ECO_THREADS  ?= 8
ECO_MODES    ?= func shift
ECO_HOLD_MARGIN_PS ?= 5
# Hold repair may take setup down to this margin and no further, and the
# check after the route fails below it. Setup repair aims a little higher.
ECO_SETUP_MARGIN_PS ?= 5
ECO_SETUP_TARGET_PS ?= 10
# Cell pins, partition pins included, are held to this slew limit. Output
# ports over it are reported apart and left out of the verdict, as the
# sign-off leaves them out (flow/scripts/eco.tcl).
ECO_MAX_SLEW_PS     ?= 320
# Output ports are repaired to this share of the slew limit
ECO_OUTPUT_TARGET   ?= 0.85
# Clock pins at the typical corner are held to the specification's 60 ps and
# repaired to 57, which leaves room for the sign-off's own extraction.
ECO_CLOCK_SLEW_PS        ?= 60
ECO_CLOCK_SLEW_TARGET_PS ?= 57
ECO_DELAY_CELL           ?= HB1xp67_ASAP7_75t_R
# The post-route round's route. full: every signal wire comes off and the
# flow's own detailed route (ORFS do-5_2_route) routes the repaired database
# from its guides, the repaired nets' new ones and every other net's from
# the flow's global route; the round fails unless it leaves 0 violations.
# nets: the ECO's nets alone, with the shapes of the nets within
# ECO_ROUTE_MARGIN_UM of their guides as obstructions
# (flow/scripts/eco_route.py), whose routes the sign-off failed three times
# (runs/top_eco.rst; r12a: 72 routing violations where the router reported 0).
ECO_ROUTE                ?= full
ECO_ROUTE_MARGIN_UM      ?= 4
# ECO_START=repair starts again from the checks of the input, ECO_START=swap
# from those checks with the swaps below,
# ECO_START=route from the repair session's database, and ECO_START=check
# only checks the final database again
ECO_START                ?= before
# An input that passes the checks below in every mode is the result as it
# stands: no repair, no route. A round that fails its own check after the
# route is followed by another
# on the routed result, up to ECO_ROUNDS: the first round times its new nets
# on placement estimates (on the clean build of b71b539 a moved clock net
# came out 19 ps early, and three output ports' rerouted nets 65 ps slower),
# a later one on the previous round's extraction. ECO_START applies to the
# first round.
ECO_ROUNDS               ?= 2
# Optional files of clock edits and given guides (flow/scripts/eco.tcl, eco_route.py)
ECO_CLOCK_EDITS          ?=
ECO_GUIDES               ?=
# Hold uncertainty at the clock pins of hard macros (ECO_MACRO_CLOCK_PINS) in
# the repair session alone, with the setup value that the pin setting replaces
ECO_MACRO_CLOCK_PINS     ?=
ECO_MACRO_HOLD_PS        ?= 0
ECO_MACRO_SETUP_PS       ?= 0
# Port registers' clocks moved within this window of the registers' mean in
# the repair session (flow/scripts/port_clock_balance.tcl), and the check
# after the route fails beyond the limit. Empty leaves them alone.
ECO_PORT_WINDOW_PS       ?=
ECO_PORT_LIMIT_PS        ?= 45
# The limit for a database changed by swaps alone, which change no wire: the
# check then needs no room for a new route's extraction, only for the
# difference between its own reading (late arrivals at the slow corner) and
# the sign-off's (midway between early and late, at each corner, 50 ps). On
# the trial top of be0bcf7 the two read the reset synchroniser at 81.2 and
# 81.5 ps (runs/flat_model_edge.rst). The swaps aim 2 ps inside either limit.
ECO_SWAP_PORT_LIMIT_PS   ?= 48
# The check of the three-corner session reads the port registers' late
# arrivals, the slow corner's; each of these corners gets a session of its
# own for them, side by side after the modes' checks (flow/scripts/eco.tcl,
# step ports). The third clean-checkout run read 49.6 ps at the fast corner
# where the slow one read 44.8.
ECO_PORT_CORNERS         ?= BC TC
ECO_PORT_THREADS         ?= 2
ECO_PORT_RADIUS_UM       ?= 80
ECO_PORT_BUFFER          ?= BUFx2_ASAP7_75t_R
# Inputs that reach the core through a synchroniser, as the sign-off's
# crossings name them; the registers their first stage feeds are port
# registers too (flow/scripts/port_clock_balance.tcl)
ECO_SYNC_PORTS           ?= rst_n
# Early cell derate of the macros of master ECO_MACRO_MASTER in the repair session
ECO_MACRO_MASTER         ?=
ECO_MACRO_EARLY_DERATE   ?= 0.95
# The checks fail on hold under this floor. An input that fails them on
# slow-corner setup, hold, slew (no capacitance miss) or port registers alone
# first gets threshold-voltage swaps: data cells of setup paths up to
# ECO_SETUP_TARGET_PS, clock buffers above port registers beyond
# ECO_PORT_LIMIT_PS, then data cells up to ECO_SWAP_TARGET_PS of hold, then
# drivers of output ports over the slew limit (no route;
# flow/scripts/eco.tcl), and the rounds follow only if that fails. A round
# whose routed result fails its check on those alone gets the same swaps on
# that result before the next round: on r12a's repaired top the flow's own
# detailed route (ECO_ROUTE = full) read -2.2 ps of fast hold where the
# ECO's own route of the same repair had read +4.0 (runs/top_eco.rst).
ECO_HOLD_FLOOR_PS        ?= 0
# Hold beyond the repair's margin for scan inputs whose launching register
# hangs from another clock-gate branch (flow/scripts/eco.tcl); empty for none
ECO_SCAN_CROSS_HOLD_PS   ?=
ECO_SWAP                 ?= 1
ECO_SWAP_TARGET_PS       ?= $(ECO_HOLD_MARGIN_PS)
ECO_REPAIR_MODE = $(firstword $(ECO_MODES))
ECO_OTHER_MODES = $(wordlist 2,$(words $(ECO_MODES)),$(ECO_MODES))

ECO_SETTINGS = RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) \
  XPMC_ECO_SDC_DIR=$(abspath constraints) XPMC_ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
  XPMC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_PS) XPMC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_PS) \
  XPMC_ECO_SETUP_TARGET=$(ECO_SETUP_TARGET_PS) XPMC_ECO_MAX_SLEW_PS=$(ECO_MAX_SLEW_PS) \
  XPMC_ECO_OUTPUT_TARGET=$(ECO_OUTPUT_TARGET) \
  XPMC_ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) XPMC_ECO_CLOCK_SLEW_TARGET_PS=$(ECO_CLOCK_SLEW_TARGET_PS) \
  XPMC_ICG_LIBERTY_AWK=$(abspath scripts/flat_icg_liberty.awk) XPMC_ECO_CLOCK_EDITS=$(ECO_CLOCK_EDITS) \
  XPMC_ECO_MACRO_CLOCK_PINS='$(ECO_MACRO_CLOCK_PINS)' XPMC_ECO_MACRO_HOLD_PS=$(ECO_MACRO_HOLD_PS) \
  XPMC_ECO_MACRO_SETUP_PS=$(ECO_MACRO_SETUP_PS) \
  XPMC_ECO_MACRO_MASTER=$(ECO_MACRO_MASTER) XPMC_ECO_MACRO_EARLY_DERATE=$(ECO_MACRO_EARLY_DERATE) \
  XPMC_ECO_PORT_WINDOW_PS=$(ECO_PORT_WINDOW_PS) \
  XPMC_ECO_PORT_RADIUS_UM=$(ECO_PORT_RADIUS_UM) XPMC_ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) \
  XPMC_ECO_HOLD_FLOOR_PS=$(ECO_HOLD_FLOOR_PS) XPMC_ECO_SWAP_TARGET_PS=$(ECO_SWAP_TARGET_PS) \
  XPMC_SYNC_PORTS='$(ECO_SYNC_PORTS)' XPMC_ECO_SCAN_CROSS_HOLD_PS=$(ECO_SCAN_CROSS_HOLD_PS)

# A check of the routed input in every mode (an input that passes it is the
# result), one repair session in the first mode that also takes the other
# modes' hold endpoints, the route of the changed nets alone, fill, the final
# report and GDS, and a check of the final database in every mode that fails
# on setup under its margin or on any miss that is left; a failed check
# starts the next round on that database, up to ECO_ROUNDS. The run target
# pipes OpenROAD through tee, so each verdict is read from its log.
# $(1) ORFS command, $(2) build folder, $(3) design name, $(4) target name
define eco_stage
	@set -e; \
	base=$(abspath $(2))/results/asap7/$(3)/$(ECO_BASE); \
	eco=$(abspath $(2))/results/asap7/$(3)/$(ECO_VARIANT); \
	logs=$(abspath $(2))/logs/asap7/$(3)/$(ECO_VARIANT); \
	mkdir -p $$eco $$logs; \
	port_limit=$(ECO_PORT_LIMIT_PS); \
	step() { \
	  log=$$logs/eco_$$1.log; rm -f $$log; \
	  $(1) run $(ECO_SETTINGS) XPMC_ECO_PORT_LIMIT_PS=$$port_limit \
	    XPMC_ECO_CORNERS="$${eco_corners:-}" NUM_CORES=$${eco_threads:-$(ECO_THREADS)} \
	    RUN_LOG_NAME_STEM=eco_$$1 XPMC_ECO_LABEL=$$1 XPMC_ECO_STEP=$$2 XPMC_ECO_MODE=$$3 \
	    XPMC_ECO_LIBERTY_DIR=$$eco/liberty XPMC_ECO_INPUT=$$4 XPMC_ECO_OUTPUT=$$5 \
	    XPMC_ECO_SPEF=$$eco/eco_$$6.spef XPMC_ECO_EXTRACT=$$7 XPMC_ECO_VERDICT=$$8 \
	    XPMC_ECO_FIGURES=$$eco/eco_$$1.figures XPMC_ECO_HOLD_LIST=$$eco/eco_$$1.hold \
	    XPMC_ECO_OTHER_HOLD_LISTS="$(foreach mode,$(ECO_OTHER_MODES),$$eco/eco_before_$(mode).hold)" \
	    XPMC_ECO_NETS=$$eco/eco_nets.txt XPMC_ECO_CELLS=$$eco/eco_cells.txt \
	    XPMC_ECO_BLOCKED=$$eco/eco_blocked_nets.txt > /dev/null 2>&1 || true; \
	  grep -h "^ECO " $$log || true; \
	  if grep -q "^ECO step done\|^ECO route retry" $$log; then return 0; fi; \
	  echo "$(4): $$1 failed, see $$log"; \
	  if grep -q "ECO check $$1 failed: " $$log; then return 2; fi; \
	  return 1; \
	}; \
	checks() { \
	  extract=1; status=0; \
	  for mode in $(ECO_MODES); do \
	    step $$1_$$mode check $$mode $$2 "" $$1 $$extract $$3 || { code=$$?; if [ $$code -gt $$status ]; then status=$$code; fi; }; \
	    extract=0; \
	  done; \
	  if [ -n "$(ECO_PORT_WINDOW_PS)" ]; then \
	    pids=""; \
	    for mode in $(ECO_MODES); do for corner in $(ECO_PORT_CORNERS); do \
	      ( eco_corners=$$corner; eco_threads=$(ECO_PORT_THREADS); step $$1_$${mode}_$$corner ports $$mode $$2 "" $$1 0 $$3 ) & \
	      pids="$$pids $$!"; \
	    done; done; \
	    for pid in $$pids; do wait $$pid || { code=$$?; if [ $$code -gt $$status ]; then status=$$code; fi; }; done; \
	  fi; \
	  return $$status; \
	}; \
	if [ "$(ECO_START)" = check ]; then \
	  test -s $$eco/6_final.odb || { echo "$(4): no final database to check"; exit 1; }; \
	  checks after $$eco/6_final.odb 1 || exit 1; exit 0; \
	fi; \
	rm -f $$eco/6_final.odb $$eco/6_final.gds $$eco/round_*.odb; \
	input=$$base/6_final.odb; round=1; start=$(ECO_START); \
	while :; do \
	  echo "$(4): round $$round of at most $(ECO_ROUNDS) from $$input"; \
	  if [ "$$start" = route ]; then \
	    test -s $$eco/5_eco_repaired.odb && test -s $$eco/eco_nets.txt && test -f $$eco/eco_cells.txt \
	      || { echo "$(4): no repaired database to route"; exit 1; }; \
	  else \
	    rm -f $$eco/eco_nets.txt $$eco/eco_cells.txt $$eco/eco_blocked_nets.txt; \
	    if [ "$$start" = repair ] || [ "$$start" = swap ]; then \
	      for mode in $(ECO_MODES); do test -f $$eco/eco_before_$$mode.hold && test -s $$eco/eco_before.spef \
	        || { echo "$(4): no checks of the input to repair from"; exit 1; }; done; \
	    else \
	      status=0; checks before $$input 1 || status=$$?; \
	      if [ $$status = 1 ]; then echo "$(4): a check of the input did not finish"; exit 1; fi; \
	      if [ $$status = 0 ]; then \
	        echo "$(4): the input passes the ECO's checks in every mode, and its files are the result"; \
	        for file in 6_final.odb 6_final.gds 6_final.sdc 6_final.spef 6_final.v 6_final.def 6_1_fill.sdc; do \
	          cp $$base/$$file $$eco/$$file; done; \
	        break; \
	      fi; \
	    fi; \
	    if [ "$(ECO_SWAP)" = 1 ] && [ "$$start" != repair ] && grep -h "^ECO FAIL before_" $$logs/eco_before_*.log > $$eco/eco_before.fails \
	         && ! grep -v "endpoints under .* ps of hold\| slew and 0 capacitance violations\|port registers more than\|setup at WC is" $$eco/eco_before.fails; then \
	        echo "$(4): the input fails on slow-corner setup, hold, slew or port registers alone: threshold-voltage swaps, with no route"; \
	        swapped=$$input; port_limit=$(ECO_SWAP_PORT_LIMIT_PS); \
	        for mode in $(ECO_MODES); do \
	          step swap_$$mode swap $$mode $$swapped $$eco/5_eco_swap_$$mode.odb before 0 0 || exit 1; \
	          swapped=$$eco/5_eco_swap_$$mode.odb; \
	        done; \
	        cp $$swapped $$eco/6_1_fill.odb; \
	        cp $$base/6_1_fill.sdc $$eco/6_1_fill.sdc; \
	        cp $$base/6_final.sdc $$eco/6_final.sdc; \
	        $(1) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) do-6_report do-gds; \
	        status=0; checks after $$eco/6_final.odb 1 || status=$$?; \
	        if [ $$status = 0 ]; then break; fi; \
	        if [ $$status = 1 ]; then echo "$(4): a check after the swaps did not finish"; exit 1; fi; \
	        echo "$(4): the check fails after the swaps; the rounds go on from the swapped database"; \
	        port_limit=$(ECO_PORT_LIMIT_PS); \
	        for log in $$logs/eco_*.log; do case $$log in *.round_*) ;; *) cp $$log $${log%.log}.round_0.log;; esac; done; \
	        mv $$eco/6_final.odb $$eco/round_0.odb; rm -f $$eco/6_final.gds; \
	        mv $$eco/eco_after.spef $$eco/eco_before.spef; \
	        for mode in $(ECO_MODES); do mv $$eco/eco_after_$$mode.hold $$eco/eco_before_$$mode.hold; done; \
	        input=$$eco/round_0.odb; start=repair; continue; \
	    fi; \
	    step repair repair $(ECO_REPAIR_MODE) $$input $$eco/5_eco_repaired.odb before 0 0 || exit 1; \
	  fi; \
	  if [ "$(ECO_ROUTE)" = full ]; then \
	    drc=$(abspath $(2))/reports/asap7/$(3)/$(ECO_VARIANT)/5_route_drc.rpt; \
	    rm -f $$eco/5_1_grt.odb $$eco/5_2_route.odb $$drc; \
	    step strip strip $(ECO_REPAIR_MODE) $$eco/5_eco_repaired.odb $$eco/5_1_grt.odb before 0 0 || exit 1; \
	    cp $$base/5_1_grt.sdc $$eco/5_1_grt.sdc; \
	    $(1) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) do-5_2_route > $$logs/eco_full_route.log 2>&1 \
	      || { echo "$(4): the detailed route failed, see $$logs/eco_full_route.log"; exit 1; }; \
	    test -f $$drc || { echo "$(4): the detailed route wrote no $$drc"; exit 1; }; \
	    violations=$$(grep -c "violation type:" $$drc || true); \
	    echo "ECO ROUTE full: $$violations violations in $$drc"; \
	    [ "$$violations" = 0 ] || { echo "$(4): the detailed route left $$violations violations"; exit 1; }; \
	    routed=$$eco/5_2_route.odb; \
	  else \
	    log=$$logs/eco_route.log; rm -f $$log; \
	    XPMC_ECO_INPUT=$$eco/5_eco_repaired.odb XPMC_ECO_OUTPUT=$$eco/5_eco_routed.odb XPMC_ECO_NETS=$$eco/eco_nets.txt \
	      XPMC_ECO_CELLS=$$eco/eco_cells.txt \
	      XPMC_ECO_DRC=$$eco/eco_route.drc.rpt XPMC_ECO_THREADS=$(ECO_THREADS) XPMC_ECO_MARGIN_UM=$(ECO_ROUTE_MARGIN_UM) \
	      XPMC_ECO_GUIDES=$(ECO_GUIDES) \
	      openroad -python -no_splash -exit $(abspath flow/scripts/eco_route.py) > $$log 2>&1 || true; \
	    grep -h "^ECO ROUTE" $$log || true; \
	    grep -q "^ECO ROUTE DONE" $$log || { echo "$(4): route failed, see $$log"; exit 1; }; \
	    routed=$$eco/5_eco_routed.odb; \
	  fi; \
	  step fill fill $(ECO_REPAIR_MODE) $$routed $$eco/6_1_fill.odb before 0 0 || exit 1; \
	  cp $$base/6_1_fill.sdc $$eco/6_1_fill.sdc; \
	  cp $$base/6_final.sdc $$eco/6_final.sdc; \
	  $(1) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) do-6_report do-gds; \
	  status=0; checks after $$eco/6_final.odb 1 || status=$$?; \
	  if [ $$status = 0 ]; then break; fi; \
	  if [ $$status = 1 ]; then echo "$(4): a check of round $$round did not finish"; exit 1; fi; \
	  if [ "$(ECO_SWAP)" = 1 ] && grep -h "^ECO FAIL after_" $$logs/eco_after_*.log > $$eco/eco_after.fails \
	       && ! grep -v "endpoints under .* ps of hold\| slew and 0 capacitance violations\|port registers more than\|setup at WC is" $$eco/eco_after.fails; then \
	    echo "$(4): round $$round fails on slow-corner setup, hold, slew or port registers alone: threshold-voltage swaps on its result, with no route"; \
	    for log in $$logs/eco_*.log; do case $$log in *.round_*) ;; *) cp $$log $${log%.log}.round_$$round.log;; esac; done; \
	    mv $$eco/6_final.odb $$eco/round_$$round.odb; rm -f $$eco/6_final.gds; \
	    mv $$eco/eco_after.spef $$eco/eco_before.spef; \
	    for mode in $(ECO_MODES); do mv $$eco/eco_after_$$mode.hold $$eco/eco_before_$$mode.hold; done; \
	    swapped=$$eco/round_$$round.odb; port_limit=$(ECO_SWAP_PORT_LIMIT_PS); \
	    for mode in $(ECO_MODES); do \
	      step swap_$$mode swap $$mode $$swapped $$eco/5_eco_swap_$$mode.odb before 0 0 || exit 1; \
	      swapped=$$eco/5_eco_swap_$$mode.odb; \
	    done; \
	    cp $$swapped $$eco/6_1_fill.odb; \
	    cp $$base/6_1_fill.sdc $$eco/6_1_fill.sdc; \
	    cp $$base/6_final.sdc $$eco/6_final.sdc; \
	    $(1) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) do-6_report do-gds; \
	    status=0; checks after $$eco/6_final.odb 1 || status=$$?; \
	    port_limit=$(ECO_PORT_LIMIT_PS); \
	    if [ $$status = 0 ]; then break; fi; \
	    if [ $$status = 1 ]; then echo "$(4): a check after the swaps of round $$round did not finish"; exit 1; fi; \
	    echo "$(4): the check fails after the swaps of round $$round"; \
	  fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then echo "$(4): the check fails after round $$round"; exit 1; fi; \
	  for log in $$logs/eco_*.log; do case $$log in *.round_*) ;; *) cp $$log $${log%.log}.round_$$round.log;; esac; done; \
	  mv $$eco/6_final.odb $$eco/round_$$round.odb; rm -f $$eco/6_final.gds; \
	  mv $$eco/eco_after.spef $$eco/eco_before.spef; \
	  for mode in $(ECO_MODES); do mv $$eco/eco_after_$$mode.hold $$eco/eco_before_$$mode.hold; done; \
	  input=$$eco/round_$$round.odb; round=$$((round + 1)); start=repair; \
	done; \
	rm -f $$eco/round_*.odb
	test -s $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_final.odb
	test -s $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_final.gds
endef

.PHONY: subcarrier-eco top-eco

subcarrier-eco:
	$(call eco_stage,$(SUBCARRIER_ORFS),$(SUBCARRIER_BUILD),xpmc_subcarrier,subcarrier-eco)

# The top's configuration names no typical libraries, which the clock pin
# slew needs, so the partition's typical view joins the kit's here.
# Flat hold reads up to 6.6 ps worse than the top's analysis on the
# partition's views, which carry no OCV inside: into a partition at its own
# registers (-1.1 ps, clean-checkout run of b71b539) and out of one at the
# top's (-6.0 ps, runs/top_eco.rst). The repair therefore works against 10 ps
# more hold uncertainty at the partition clock pins (the mode's setup
# uncertainty stays) and an early derate of 0.92 instead of 0.95 on the
# partitions' own arcs, about 9 ps on a 300 ps clock-to-output arc.
# Port registers go within 30 ps of the mean at the slow corner, so that the
# route and the sign-off's extraction keep them inside its 50 ps.
top-eco top-port-clocks: ECO_PORT_WINDOW_PS = 30
top-eco top-port-clocks: ECO_MACRO_CLOCK_PINS = u_subcarrier*/clk
top-eco top-port-clocks: ECO_MACRO_HOLD_PS = 18
top-eco top-port-clocks: ECO_MACRO_SETUP_PS = 30
top-eco top-port-clocks: ECO_MACRO_MASTER = xpmc_subcarrier
top-eco top-port-clocks: ECO_MACRO_EARLY_DERATE = 0.92
# The routed top's check fails under 3 ps of hold, so that the swaps take
# such endpoints to the 5 ps target. Trial exp2 passed the check at +0.6 ps
# (fast corner); its sign-off then read +0.1 ps and flat timing -0.04 ps on
# the same port path into a partition (runs/clean_checkout_6129564.rst).
top-eco: ECO_HOLD_FLOOR_PS = 3
top-eco:
	$(call eco_stage,$(TOP_ORFS) TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_PARTITION_LIB_TYPICAL))',$(TOP_BUILD),xpmc_top,top-eco)

# The ECO's repair session on the flow's global route, before its detailed
# route: port registers' clock edits, hold, slew and output ports on the
# global route's parasitics (flow/xpmc_top/post_grt.tcl writes them), with
# the changed nets routed globally again. A post-route ECO round takes about
# two hours on this top, a detailed route of its own included (runs/top_eco.rst);
# here the flow's one detailed route follows. The session runs once for each
# new 5_1_grt.odb: it keeps the flow's database as 5_1_grt_flow.odb and
# writes its own as 5_1_grt.odb, with a stamp after it.
# On variant g1 of the b71b539 top the first try repaired hold to the ECO's
# 5 ps and the output ports to 85%; routed, one scan input read -1.9 ps of
# hold and ten ports 321 to 357 ps, a quarter or more over their global-route
# estimates. The session therefore holds the flow's own hold margin
# (HOLD_SLACK_MARGIN, 15 ps) and takes the output ports to 65% of the limit.
top-port-clocks: ECO_HOLD_MARGIN_PS = 15
# Scan hops between clock-gate branches go to 15 + 20 ps: on the clean
# checkout of 6129564 one such hop lost 31.0 ps of fast hold from this
# step's parasitics to the routed top's, and the ECO's check wants 3
# (doc/specification.rst, Stage targets).
top-port-clocks: ECO_SCAN_CROSS_HOLD_PS = 20
# The port registers' clock edit must leave every port register within the
# routed check's limit on the global route's parasitics, or the step fails.
ECO_GRT_PORT_LIMIT_PS ?= $(ECO_PORT_LIMIT_PS)
# The slow corner's setup on the global route's parasitics, after this step,
# must reach this or the step fails. The routed top has read from 11.7 ps
# below to 13.0 ps above this step's figure (doc/specification.rst, Stage
# targets), and the ECO's check wants 5 ps: 5 + 11.7, rounded up.
ECO_GRT_SETUP_TARGET_PS ?= 17
# The step's own repair works to it: setup repair below it, towards 3 ps
# more, and hold repair takes setup no lower.
top-port-clocks: ECO_SETUP_MARGIN_PS = $(ECO_GRT_SETUP_TARGET_PS)
top-port-clocks: ECO_SETUP_TARGET_PS = $(shell echo $$(($(ECO_GRT_SETUP_TARGET_PS) + 3)))
top-port-clocks: ECO_OUTPUT_TARGET = 0.65
TOP_GRT_RESULTS = $(abspath $(TOP_BUILD))/results/asap7/xpmc_top/$(ECO_BASE)
TOP_GRT_LOGS    = $(abspath $(TOP_BUILD))/logs/asap7/xpmc_top/$(ECO_BASE)
.PHONY: top-port-clocks
top-port-clocks:
	@set -e; r=$(TOP_GRT_RESULTS); \
	test -s $$r/5_1_grt.odb || { echo "top-port-clocks: no $$r/5_1_grt.odb"; exit 1; }; \
	if [ -f $$r/5_1_grt_port_clocks.stamp ] && [ ! $$r/5_1_grt.odb -nt $$r/5_1_grt_port_clocks.stamp ]; then \
	  echo "top-port-clocks: 5_1_grt.odb already has its clock edits"; exit 0; fi; \
	test -s $$r/5_1_grt_WC.spef || { echo "top-port-clocks: no global-route SPEF $$r/5_1_grt_WC.spef"; exit 1; }; \
	mv $$r/5_1_grt.odb $$r/5_1_grt_flow.odb; \
	$(TOP_ORFS) TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_PARTITION_LIB_TYPICAL))' run \
	  $(ECO_SETTINGS) XPMC_ECO_PORT_LIMIT_PS=$(ECO_PORT_LIMIT_PS) XPMC_ECO_PORT_EDIT_LIMIT_PS=$(ECO_GRT_PORT_LIMIT_PS) \
	  XPMC_ECO_STAGE_SETUP_TARGET_PS=$(ECO_GRT_SETUP_TARGET_PS) \
	  FLOW_VARIANT=$(ECO_BASE) RUN_LOG_NAME_STEM=eco_grt XPMC_ECO_LABEL=grt XPMC_ECO_STEP=repair \
	  XPMC_ECO_MODE=$(ECO_REPAIR_MODE) XPMC_ECO_LIBERTY_DIR=$$r/liberty \
	  XPMC_ECO_INPUT=$$r/5_1_grt_flow.odb XPMC_ECO_OUTPUT=$$r/5_1_grt_port_clocks.odb \
	  XPMC_ECO_SPEF=$$r/5_1_grt_WC.spef XPMC_ECO_EXTRACT=0 XPMC_ECO_VERDICT=0 \
	  XPMC_ECO_FIGURES=$$r/grt.figures XPMC_ECO_HOLD_LIST=$$r/grt.hold XPMC_ECO_OTHER_HOLD_LISTS= \
	  XPMC_ECO_NETS=$$r/grt_nets.txt XPMC_ECO_CELLS=$$r/grt_cells.txt \
	  XPMC_ECO_BLOCKED=$$r/grt_blocked.txt > /dev/null 2>&1 || true; \
	log=$(TOP_GRT_LOGS)/eco_grt.log; grep -h "^ECO " $$log | grep -v " output " || true; \
	grep -q "^ECO step done" $$log || { mv $$r/5_1_grt_flow.odb $$r/5_1_grt.odb; echo "top-port-clocks: failed, see $$log"; exit 1; }; \
	mv $$r/5_1_grt_port_clocks.odb $$r/5_1_grt.odb; touch $$r/5_1_grt_port_clocks.stamp

# Trial of the top ECO's clock edits on the flow's routed top with the
# sign-off's SPEF, one session a corner (flow/scripts/clock_edit_trial.tcl).
# Needs a sign-off run of that database in build/signoff_full/xpmc_top.
TRIAL_OUT ?= build/eco_trial
.PHONY: top-clock-trial
top-clock-trial:
	@test -n "$(ECO_CLOCK_EDITS)" || { echo "top-clock-trial: name the edits file in ECO_CLOCK_EDITS"; exit 1; }
	@set -e; mkdir -p $(TRIAL_OUT); \
	for entry in slow:WC:SS:max fast:BC:FF:min typical:TC:TT:max; do \
	  set -- $$(echo $$entry | tr : ' '); \
	  $(MAKE) --no-print-directory top-orfs ORFS_TARGET=run RUN_SCRIPT=$(abspath flow/scripts/clock_edit_trial.tcl) \
	    RUN_LOG_NAME_STEM=clock_trial_$$1 TOP_THREADS=2 CORNERS=$$2 \
	    TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_PARTITION_LIB_TYPICAL))' \
	    XPMC_TRIAL_ODB=6_final.odb XPMC_TRIAL_SDC=6_final.sdc \
	    XPMC_TRIAL_MODE_SDC=$(abspath constraints/xpmc_top.func.sdc) \
	    XPMC_TRIAL_SPEF=$(abspath build/signoff_full/xpmc_top/parasitics)/$$3.spef \
	    XPMC_TRIAL_EDITS=$(abspath $(ECO_CLOCK_EDITS)) XPMC_TRIAL_CHECK=$$4 \
	    > $(TRIAL_OUT)/$$1.log 2>&1 || { echo "top-clock-trial: $$1 failed, see $(TRIAL_OUT)/$$1.log"; exit 1; }; \
	  grep -q "^TRIAL done" $(TRIAL_OUT)/$$1.log || { echo "top-clock-trial: $$1 did not finish"; exit 1; }; \
	  grep "^TRIAL [ab]" $(TRIAL_OUT)/$$1.log | sed "s/^/$$1: /"; \
	done
