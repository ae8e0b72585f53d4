Flat timing: the partition model's check values over the input edge
=====================================================================

Issue 8, class 3 (flat timing across the levels). The miss left by the
second release run (``runs/release_1_0_second_run.rst``)::

    FLAT func slow setup wns_ps -7.2 tns_ps -7.2 failing 1
    FLAT func slow boundary_in_setup wns_ps -7.2 clock_skew_ps -570.8 from scan_in[39] to u_subcarrier4/u_phase/aggregate[0][12]$_SDFF_PN0_/SI

The top's sign-off read the same path to the partition pin
``u_subcarrier4/scan_in[7]`` at +13.7 ps.

Cause
-----

The partition's timing model gave each input pin one setup and one hold
value for each edge, timed with the pin driven by a 16 ps edge at the slow
corner (10 ps typical, 7 ps fast). The top's long wire into
``u_subcarrier4/scan_in[7]`` gives the pin a 73.8 ps edge, and the first
partition buffer behind it takes 71.2 ps where the next ones take 29. A
scalar check value can't follow that, so the top's flow, its ECO and its
sign-off all saw the path about 20 ps better than flat timing did, and none
of them repaired it.

Fix
---

``flow/scripts/write_views.tcl`` now times each check value of each input
pin at five edges at the pin, the view's own edge and 40, 80, 160 and
320 ps (the pins' ``max_transition``), and writes it as a table over the
edge at the pin (Liberty ``constrained_pin_transition``, template
``xpmc_check_edge``). The OCV retiming of each value is the same as before,
once per edge. The top's tools interpolate between the points, so the
top's repair, its ECO and its sign-off see the cost of a slow edge at a
partition pin. ``mk/subcarrier.mk`` writes the three corners side by side,
since each now takes about seven minutes instead of two.

The script stops with FLW-0957 when the edges do not rise: with a 50 ps view
edge it was seen to fail (``[ERROR FLW-0957] view edges '50 40 80 160 320'
do not rise``). Its first run stopped with FLW-0952 (a pin with a check in
the model and no timed value) on a fault of its own in how the values were
collected, which was then corrected.

FLW-0959 (a value timed at fewer edges than the table) and FLW-0960 (no model
template to place the new one beside) were later seen to fail by
``make subcarrier-views-guards``, which runs the unchanged script at the slow
corner with one input spoiled (``flow/scripts/tests/views_guards.tcl``): path
searches from the inputs come back empty at the 160 ps edge, or the written
model's ``template_1`` is renamed. On the routed partition of the build folder
(23 December) both stopped as they should, in about seven minutes::

    [ERROR FLW-0959] agg_in_valid hold_rising rise_constraint was timed at 4 of 5 edges
    subcarrier-views-guards: short_row stopped with FLW-0959
    [ERROR FLW-0960] no template_1 in the model to place the check table's template beside
    subcarrier-views-guards: no_template stopped with FLW-0960

The target itself was seen to fail once on a copy of the script whose FLW-0959
was turned into a warning (``SUBCARRIER_GUARD_SCRIPT=...``)::

    subcarrier-views-guards: short_row wrote its view, see .../views_guard_short_row.log

Check on the release top
------------------------

New views were written from the second release run's routed partition
(same database and SPEF as its sign-off) into a scratch folder, and the
release top (``eco/6_final.odb`` and its SPEF) was timed in one OpenSTA
session in functional mode at the slow corner, once on the old view and
once on the new (a quick session without the SRAM derates, which reads the
old view 1.2 ps above the sign-off):

=====================================  ==============  =============
Path to ``u_subcarrier4/scan_in[7]``   old view        new view
=====================================  ==============  =============
edge at the pin                        73.8 ps         73.8 ps
library setup value                    15.6 ps         35.2 ps
slack                                  +14.9 ps        -4.7 ps
worst setup of the top                 +14.9 ps        -4.7 ps
flat timing (release run)              -7.2 ps         -7.2 ps
=====================================  ==============  =============

With the table the top's analysis reads the path within 2.5 ps of flat
timing, where it had read 22 ps above it. No other endpoint changed by
more than a few ps: the next worst is ``u_subcarrier3/scan_in[7]`` at
+22.2 ps. Over the 220 input pins with a setup arc in the slow view, a
40 ps edge adds 2.4 to 9.1 ps to the setup value and an 80 ps edge 6.5 to
21.7 ps.

Trial on the release partition (rel4t)
--------------------------------------

A scratch clone at be0bcf7 (/var/cache/xpmc/rel4t on the build machine)
took the second release run's routed partition unchanged, with the new
views, and ran ``make top-final TOP_THREADS=6`` (09:34 - 11:41), then the
ECO, flat timing and the top's sign-off. At its global route the flow's
repair started from 18 setup endpoints and ended at +10.05 ps, its margin.

The routed top then failed the ECO's own checks::

    ECO before_func func WC setup 2.2 ps, hold 36.9 ps
    ECO before_func func BC setup 216.6 ps, hold -5.3 ps
    ECO FAIL before_func: func setup at WC is 2.2 ps, under the 5 ps margin
    ECO FAIL before_func: func has 5 endpoints under 0 ps of hold

The setup endpoint is ``clone_1__21175_/ENA``, the enable of a top clock
gate, not a partition pin: the partition pins' worst setup in that report
is +22.5 ps (``u_subcarrier6/err_in_data[4]``), and ``u_subcarrier4/scan_in[7]``
is not among the 20 worst. A miss of setup sent the ECO to its post-route
round, which inserts cells and routes among held wires, a route that is
not sign-off clean (``runs/top_eco.rst``). That round was stopped during its
route.

ECO swaps for setup
~~~~~~~~~~~~~~~~~~~

``flow/scripts/eco.tcl``'s swap step now first takes each endpoint under
``ECO_SETUP_TARGET_PS`` (10 ps) at the slow corner and swaps the cells of
its worst path one flavor faster, from the endpoint back, keeping a swap
only where the endpoint's setup improves, no endpoint newly goes under the
hold target, the fast corner's worst hold stays where it was (or at the
target) and no slew or capacitance miss is added. ``mk/eco.mk`` sends a top
that fails on setup at the slow corner, hold, slew or port registers alone
to the swaps instead of the post-route round. On rel4t
(``make top-eco ECO_START=swap``)::

    ECO swap_func func endpoints under the 10 ps setup target: 1
    ECO swap_func func swap endpoint clone_1__21175_/ENA: setup 2.15 -> 12.51 ps
    ECO swap_func func after setup swaps: WC setup 12.5 ps, BC hold -5.3 ps
    ECO swap_func func swap endpoint u_aggregate.g_term[0].partial3[14]$_SDFF_PN0_/SI: hold -5.27 -> 6.37 ps
    ECO swap_func func swap endpoint u_subcarrier7/cfg_req_addr[3]: hold -5.17 -> 2.69 ps
    ECO swap_func func swaps: 16, 0 endpoints under 0 ps of hold, WC setup 12.5 ps
    ECO after_func func WC setup 12.5 ps, hold 36.9 ps
    ECO after_func func BC setup 216.6 ps, hold 2.7 ps

Flat timing of that ECO's result passed all four sessions
(``build/flat/flat_timing.rpt``)::

    FLAT func slow setup wns_ps 12.5 tns_ps 0.0 failing 0
    FLAT func slow boundary_in_setup wns_ps 21.1 clock_skew_ps -587.9 from err_in_data[64] to u_subcarrier6/u_lms/error[4]$_SDFF_PN0_/D
    FLAT func slow verdict PASS
    FLAT func fast hold wns_ps 0.9 tns_ps 0.0 failing 0
    FLAT func fast verdict PASS
    FLAT shift slow verdict PASS
    FLAT shift fast hold wns_ps 0.9 tns_ps 0.0 failing 0
    FLAT shift fast verdict PASS
    FLAT verdict PASS

The fast hold of +0.9 ps is at ``req_addr[3]`` of the top into
``u_subcarrier7``'s request address register, which the ECO read at
+2.69 ps after its swap: thin, and passing.

The top's sign-off of that result (``make top-signoff TOP_SIGNOFF_JOBS=4``,
beside the release run's partition sign-off) passed every check it reached
(slack, electrical, corners, routing, LVS, IR, power and the others up to
gate-level simulation), but failed ``clocks``::

    FAIL  clocks       7 of 10 items passed, 1240 s
            fail port_skew/func/SS/clk: 0.081541 ns (at most 0.05), u_reset_sync.stage2_n$_DFF_P_/CLK at 0.7346, mean 0.6531; 1 of 71 port registers over
            fail port_skew/func/TT/clk: 0.069466 ns (at most 0.05), u_reset_sync.stage2_n$_DFF_P_/CLK at 0.5679, mean 0.4984; 1 of 71 port registers over
            fail port_skew/func/FF/clk: 0.062336 ns (at most 0.05), u_reset_sync.stage2_n$_DFF_P_/CLK at 0.4732, mean 0.4109; 1 of 71 port registers over

It was stopped before DRC and the mutants had finished, since the next fix
had been found.

Port registers of the reset synchroniser
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off counts the reset synchroniser's second stage as the port
register of ``rst_n``. The ECO's port-register check
(``flow/scripts/port_clock_balance.tcl``), and the port-clock step at the
global route that shares it, counted only registers with a timed path from
an input, which for ``rst_n`` is the first stage alone. An OpenSTA session
on the trial's result showed both stages (slow corner, late arrivals)::

    u_reset_sync.stage1_n$_DFF_P_/CLK late 669.6 early 590.4
    u_reset_sync.stage2_n$_DFF_P_/CLK late 780.1 early 689.1
    mean 698.9 (the ECO's mean, late arrivals of the top's 2188 registers)

So the ECO read its port registers at -39.3 to +29.1 ps and passed, with
the second stage 81.2 ps late and out of its view. The port-register set now
also holds the registers that a synchroniser's first stage feeds, for the
inputs in ``ECO_SYNC_PORTS`` (``rst_n``, the sign-off's one synchroniser
crossing); a name that is not a port, or a port that reaches no register,
stops the step.

On rel4t, ``make top-eco ECO_START=swap`` at 65f2111 then read the second
stage and swapped the clock buffers above it one flavor faster, nearest
first (``eco_swap_func.swaps.rpt``)::

    clkbuf_far_27251 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: port register u_reset_sync.stage2_n$_DFF_P_/CLK +81.2 -> +67.6 ps, worst 81.2 -> 67.6 ps
    clkbuf_1_0_1_core_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: port register u_reset_sync.stage2_n$_DFF_P_/CLK +67.6 -> +59.4 ps, worst 67.6 -> 59.4 ps
    clkbuf_1_0_0_core_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: port register u_reset_sync.stage2_n$_DFF_P_/CLK +59.4 -> +54.3 ps, worst 59.4 -> 54.3 ps
    clkbuf_0_core_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: port register u_reset_sync.stage2_n$_DFF_P_/CLK +54.3 -> +50.2 ps, worst 54.3 -> 50.2 ps
    clkbuf_regs_0_clk BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: port register u_reset_sync.stage2_n$_DFF_P_/CLK +50.2 -> +44.8 ps, worst 50.2 -> 46.5 ps

The last swaps are on the trunk, which moves the mean and other port
registers with it, and the worst port register ended at 46.5 ps, over the
ECO's 45 ps limit. The check after the swaps would then fail and start a
post-route round, whose route is not sign-off clean. The 45 ps limit leaves
5 ps under the sign-off's 50 for the extraction of a new route; swaps change
no wire, and the ECO's reading differed from the sign-off's by 0.3 ps here.
A database changed by swaps alone is therefore checked against 48 ps
(``ECO_SWAP_PORT_LIMIT_PS``), and the swaps aim at 46; the rounds keep 45.

The port-clock step at the global route shares the port-register set. It
was run again at 65f2111 on the trial's global route (rel4t, variant
``grttest``, ``make top-port-clocks ECO_BASE=grttest ECO_THREADS=4``; the
flow's own run used 8 threads), with no detailed route after it::

    before: ECO grt port clocks: mean 755.3 ps over 2188 registers, 6 of 71 port registers late and 32 early by over 30 ps
    before: ECO grt port clocks: 1 registers from clknet_far_27246 to delaynet_28_clk, 61 um away, behind 4 buffers: +75.2 to -5.5 ps
    after:  ECO grt port clocks: mean 755.3 ps over 2188 registers, 7 of 72 port registers late and 32 early by over 30 ps
    after:  ECO grt port clocks: 2 registers from clknet_far_27246 to clknet_far_107254, 75 um away, behind 1 buffers: +75.2 to +40.7 ps

Before, only the first stage left the late net; now both stages move to an
earlier one, on the global route's estimate. How the second stage then reads
after a detailed route has not been run.

On the third clean run's top the same swaps ended at -46.5 to +44.8 ps
and the check after them passed at 48 ps; the sign-off then read the second
stage at 47.5 ps at the slow corner and 49.6 ps at the fast corner, which
the ECO's check does not read (``runs/third_clean_run.rst``).

Result in the third clean run
-----------------------------

In the third clean-checkout run (``runs/third_clean_run.rst``) flat timing
passed all four sessions (setup +12.7 ps, hold +0.8 ps) and both levels gave
SIGNOFF PASS. Before and after, with the flat path that failed:

==========================================  ==================  ==========================================
                                            Second release run  Third run
==========================================  ==================  ==========================================
flat, func, slow: setup                     -7.2 ps             +12.7 ps
flat, ``scan_in[39]`` to ``u_subcarrier4``  -7.2 ps (func)      +6130.4 ps (shift; not among func's worst)
flat, fast: hold                            +0.3 ps             +0.8 ps
top sign-off: setup / hold                  +13.7 / +0.3 ps     +12.7 / +1.2 ps
top sign-off: port skew                     26.3 ps             49.6 ps (fast corner)
top cell area                               2352.2 um2          2468.5 um2
==========================================  ==================  ==========================================

The top's cell area grew by 5%. The flow's repair now sees the cost of a
slow edge at partition pins, the likely cause; the two tops' cells were not
compared by type. The port skew comes from the reset synchroniser's second
stage (above).
