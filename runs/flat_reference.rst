Flat timing's port reference, the ECO's port verdict and the port-clock balance
===============================================================================

Three faults that the release run (``runs/release_1_0.rst``) left open, each
fixed at its cause and tried again on that run's data, and one more use of
the ECO's swaps: the database of the
top after the ECO's threshold-voltage swaps, in the release clone, with the
partition's routed netlist and SPEF of the same run.

Flat timing: the port budget reference
--------------------------------------

``make flat-timing`` on the swapped release top failed in both modes, where
the top's sign-off passed the same paths (tool lines from
``build/flat/flat_timing.rpt``)::

    FLAT func slow setup wns_ps -4.4 tns_ps -4.4 failing 1
    FLAT func slow boundary_in_setup wns_ps -4.4 clock_skew_ps -564.4 from err_in_data[61] to u_subcarrier6/u_lms/error[1]$_SDFF_PN0_/D
    FLAT func fast hold wns_ps -0.2 tns_ps -0.2 failing 1
    FLAT func slow reference mean_all_ps 638.5 mean_top_ps 623.0 all_minus_top_ps 15.5

The worst fast hold path ends at ``scan_out[66]``, launched by the top's
register ``cfg_out_data[25]``; its required time counts from the clock pin
of ``u_subcarrier1/u_rotation/g_sample[4].imag_result[1]``, a register
inside a partition.

Cause: every port budget in the mode SDCs is an input or output delay on the
register clock pin that the sign-off's SDC helper (``at_mean_arrival``)
picks as nearest the mean clock arrival over the registers it sees. In the
top's own analysis and its sign-off the partitions are timing models without
registers, so the helper picks a top register: at the slow corner
``u_power_exchange.g_source[6].line[32]``, at the fast corner
``u_aggregate.g_term[5].partial1[7]`` (the sign-off's ``effective.sdc`` of
each corner). That is also the reference written into the handed-off
constraints (Ironstone-XPMC integration notes, Clock latency). Flat, the
helper sees the partitions' 22,184 registers beside the top's 2,188 and
picks a register about 15.5 ps later at the slow corner and 13.9 ps at the
fast one. Flat timing therefore timed every port against a budget that the
block does not hand off: inputs 15 ps tighter for setup, outputs 15 ps
tighter for hold. Both misses were port paths.

Fix (``scripts/flat_timing.tcl``): each session reads a run-time copy of the
mode's SDC in which every ``at_mean_arrival`` call is ``top_mean_arrival``,
which picks, the same way, the top register nearest the mean over the
top's registers alone. A session whose SDC has no such call fails.

After, the same inputs::

    FLAT func slow reference_top clk registers 2188 mean_ps 623.0 pin u_power_exchange.g_source[6].line[32]$_SDFF_PN0_/CLK pin_ps 623.0
    FLAT func slow setup wns_ps 11.2 tns_ps 0.0 failing 0
    FLAT func slow boundary_in_setup wns_ps 12.7 clock_skew_ps -564.4 from err_in_data[61] to u_subcarrier6/u_lms/error[1]$_SDFF_PN0_/D
    FLAT func fast reference_top clk registers 2188 mean_ps 395.1 pin u_aggregate.g_term[5].partial1[7]$_SDFF_PN0_/CLK pin_ps 395.1
    FLAT func fast hold wns_ps 2.1 tns_ps 0.0 failing 0
    FLAT func fast boundary_in_hold wns_ps 9.6 clock_skew_ps -469.2 from err_in_valid[3] to u_subcarrier3/u_lms/error_valid$_SDFF_PN0_/D
    FLAT shift slow setup wns_ps 6121.5 ... hold wns_ps 17.3
    FLAT shift fast setup wns_ps 6452.4 ... hold wns_ps 2.1
    FLAT verdict PASS   (both modes)

The reference pins are the ones that the top's sign-off picked at each
corner. The fast hold of +2.1 ps is the top's own scan hop into
``u_aggregate.g_term[7].partial1[16]``, the figure of the top's sign-off.
The input hold of the error ports, which the new reference tightens, stays
at +9.6 ps. Each session took about 8 minutes on 3 threads.

Seen failing: a copy of the functional SDC with the call replaced by
``[list -clock clk]`` gives ``FLAT func slow fail tool error: no
at_mean_arrival call in ...`` and ``FLAT verdict FAIL``.

The ECO's verdict on output-port slew
-------------------------------------

The ECO check of the routed top failed on one output port after the swaps::

    ECO after_func func max slew violations: 1, max capacitance violations: 0
    ECO FAIL after_func: func has 1 slew and 0 capacitance violations
    (eco_after_func.electrical.rpt: scan_out[34]  320.00  331.88  -11.88 (VIOLATED))

and ``make top-eco`` went on to a post-route round, whose route is not
sign-off clean (``runs/top_eco.rst``). The sign-off's electrical check passed
the same database (worst ``place6448/A`` 280.6 ps): it holds cell pins to
the Liberty and SDC limits, and the mode SDCs set no limit on ports. Timed
with the sign-off's own slow SPEF, ``scan_out[34]`` reads the same 331.9 ps,
so the two differ in what they judge, not in extraction. The port hangs on
a 35.6 fF wire behind ``wire5246`` (``BUFx24_ASAP7_75t_SL``, 109.6 ps of
wire delay), which no driver flavor or size shortens.

Fix (``flow/scripts/eco.tcl``): the check counts output ports over the limit
apart, prints them as a figure, and leaves them out of its verdict; cell
and partition pins stay held to 320 ps. The port's slew into the assumed
5 fF is a hand-off figure (Ironstone-XPMC integration notes). On the swapped
release top, ``make top-eco ECO_START=check`` then passed both modes::

    ECO after_func func output ports over 320 ps: 1, worst scan_out[34] at 331.9 ps (a figure, not in the verdict)
    ECO step done (after_func)
    ECO step done (after_shift)

Port-clock balance: the NULL net
--------------------------------

The post-route repair that followed the failed check stopped::

    ECO repair port clocks: mean 667.8 ps over 2188 registers, 0 of 72 port registers late and 14 early by over 30 ps
    Error: eco.tcl, 576 invalid command name "NULL"

A repair session of the swapped top with its check's SPEF and hold lists
(variant ``dbg`` of the release clone) stopped in the same place; its Tcl
trace named ``$net getITerms`` in ``balance_gate_sinks``. Walking down from
a clock gate, the procedure follows the gate's output net and each
buffer's output net, and one of those outputs has no net at all, so it
drives nothing (which cell it is was not printed). Fix
(``flow/scripts/port_clock_balance.tcl``): an output without a net has no
sinks and is skipped. The same session then ended::

    ECO repair port clocks: 2 buffers; port registers now -31.4 to +21.7 ps from the mean of 668.3 ps
    ECO repair func after repair: 0 endpoints under 0 ps of hold, WC setup 7.5 ps, 0 clock pins over 60 ps at TC
    ECO step done (repair)

Its route was stopped by hand, since that round is not needed and its route
is not sign-off clean.

Port registers by swaps
-----------------------

The second release run's top came out of its global-route edits with two
port registers at +44 ps from the mean (``ECO grt port clocks: 13 buffers;
port registers now -19.6 to +44.0 ps``), next to the ECO check's 45 ps. A
routed top beyond that limit would go to the post-route repair, whose route
is not sign-off clean. The swap step therefore now also takes port
registers: the clock buffers above a register beyond the limit less 2 ps go
one flavor faster (late register) or slower (early one), nearest first, and
a swap stays only where that register comes nearer the mean, the worst port
register gets no worse, no hold endpoint goes under 0, the slow corner's
setup stays at its margin and no slew or capacitance miss is added. The
swap branch now runs for an input that fails on hold, cell slew or port
registers alone.

Tried on the first release run's swapped top with the limit at 30 ps
(variant ``swaptest``, ``make top-eco ECO_BASE=eco ECO_PORT_LIMIT_PS=30``),
where the worst port register stood at -34.9 ps::

    ECO FAIL before_func: func has port registers more than 30 ps from the mean
    top-eco: the input fails on hold, slew or port registers alone: threshold-voltage swaps, with no route
    clkbuf_1_1__f_clonenet_1__11474_ BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R: port register cfg_out_data[27]$_SDFF_PN0_/CLK -34.9 -> -27.9 ps, worst 34.9 -> 34.5 ps
    clkbuf_0_clonenet_1__11474_ BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R: port register cfg_out_data[27]$_SDFF_PN0_/CLK -27.9 -> -19.3 ps, worst 34.5 -> 30.7 ps
    clkbuf_far_27225 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R: port register cfg_out_data[8]$_SDFFCE_PP0P_/CLK -30.7 -> -9.5 ps, worst 30.7 -> 26.1 ps
    clkbuf_0_core_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R: port register cfg_out_data[8]$_SDFFCE_PP0P_/CLK -9.5 -> +0.0 ps, worst 26.1 -> 26.3 ps
    ECO after_func func WC setup 20.5 ps, hold 25.2 ps
    ECO after_func func BC setup 209.3 ps, hold 4.5 ps
    ECO after_func func port registers -26.3 to +21.9 ps from the mean of 668.1 ps
    ECO step done (after_func)
    ECO step done (after_shift)

The fourth swap, on a root buffer of the register tree, went on after its
register was already inside the limit. The step now stops on a register
once it is inside (e5cb3bd), so on this input it would end after the third
swap; that version has not run on this input. The swapped database of this
trial has had no sign-off.
