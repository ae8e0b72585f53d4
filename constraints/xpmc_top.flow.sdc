# xpmc_top, constraints for the implementation flow (ps, fF)

# ORFS reads a copy of this file from its results folder, so the flow settings
# give the path of the functional constraints.
source $::env(XPMC_FUNC_SDC)

# Test controls
# The flow leaves scan_en free, so it times the shift paths at the core clock and
# repairs their hold. Sign-off holds it in each mode. scan_mode stays on clk, because
# freeing it would put a select pin into the clock tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 350 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# scan_en is a constant in both sign-off modes (0 in func, 1 in shift), so
# its own setup at the core clock is never checked there. Through the
# partitions' scan enable trees it would take about 370 ps more than the
# cycle leaves, and repair would chase it. Its hold checks stay.
set_false_path -setup -from [get_ports scan_en]
