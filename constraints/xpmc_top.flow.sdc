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

# Hold at the partition pins
# The partition's views carry no OCV, so a hold check at a partition pin reads
# better against the view than in flat timing, by about 10 ps at sym_in on a
# trial at global route. The flow repairs against 15 ps more hold uncertainty
# at the partition clock pins, on top of the clock's 8 ps. An uncertainty on a
# pin replaces the clock's in both checks, so the setup value is repeated.
set_clock_uncertainty -hold 23 [get_pins u_subcarrier*/clk]
set_clock_uncertainty -setup 30 [get_pins u_subcarrier*/clk]

# At the err_in pins the routed first pass read -3.5 ps against the view, so
# those paths lost at least 13 ps after the flow's repair to its margin, then
# 10 ps. These ports get 5 ps more, on top of the flow's margin of 15 ps, so
# the 25 ps that they had since then stay. More would cost flat setup at the
# same ports (-1.6 ps on the second pass, behind three top hold buffers).
set_input_delay {*}$core -min -5 [get_ports {err_in_data[*] err_in_valid[*]}]

# Slew
# The partitions' views give their input pins no slew limit, so repair saw
# none on the nets that fan out to all eight partitions (cfg_req_wdata and
# the like, about 460 um each), and sign-off read up to 473 ps at the slow
# corner against the specification's 320 ps. The limit is set on every pin.
set_max_transition 320 [current_design]
