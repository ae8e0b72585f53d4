Clean-checkout make signoff of 6129564 (r12a), and a top trial on release 1.1's partition
=========================================================================================

The first clean-checkout run towards release 1.2. ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of 6129564 with build/ an empty
folder inside it (/var/cache/xpmc/r12a on the build machine) and an empty
HOME, started 23:48 UTC on 25 December 2026 on 15 cores. Beside it ran, at
lower priority, the trials of ``runs/top_clock.rst`` and
``runs/top_eco.rst``, three CI trials and the sign-off and flat timing of trial exp2 (below).
No step was stopped or run again by hand; from about 03:00 to 04:10 its
processes ran at nice 19 so that exp2's sign-off could finish before this
session's records were written. It had not ended when they were.

6129564 is not the commit to release: 6926d2d since runs every flow step in
a fixed environment, which changes the databases' bytes
(``runs/build_differences.rst``), and 832a6f8 raises the top ECO's hold
floor to 3 ps.

Steps
-----

From the ``signoff:`` lines of the run (UTC)::

    subcarrier-final    23:48 - 01:00  exit 0
    subcarrier-views    01:00 - 01:05  exit 0
    subcarrier-signoff  01:00 - 01:18  exit 0   SIGNOFF PASS
    top-final           01:05 - 02:43  exit 0
    top-eco             02:43 - 04:07  exit 0   (swaps, then one post-route round)
    top-bumps           04:07 - 04:07  exit 0
    top-power           04:07 - 04:09  exit 0
    checks, check-slvt, clock-report, flat-timing: exit 0 (below)
    top-signoff, idle-power, ir-sum, views: not ended; the session's stop ended them

The session stopped at about 04:30 and took the run with it. The top's
sign-off was started again by hand in the next session on the same
database (below).

Partition: a third outcome
--------------------------

::

    figures: ... cell_area_um2=5738.7 wire_length_um=1.9194e+05 power_mw=45.237 period_ns=1 setup_slack_ns=0.004413 hold_slack_ns=0.006499 ...
    SIGNOFF PASS xpmc_subcarrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Views' mean register latency 219.24 ps (slow), 170.08 (typical), 142.45
(fast). Release 1.1 had +3.07/+5.53 ps and 219.06 ps; the run of 56092a1
+5.50/+8.00 ps and 219.15 ps. Where this one comes from is in
``runs/build_differences.rst``.

Top on that partition
---------------------

Tree step (the register edit of ``runs/top_clock.rst``)::

    [INFO FLW-0993] top registers -45.2 to +121.7 ps from their mean of 725.5 ps before the register edit
    [INFO FLW-0994] top registers -19.3 to +39.2 ps from their mean of 727.2 ps after the register edit
    [INFO RSZ-0032] Inserted 2746 hold buffers.

Global-route step, which passed its new target and limit::

    ECO grt port clocks: 0 buffers; port registers now -29.9 to +14.0 ps from the mean of 761.3 ps
    ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 20.0 ps, 0 clock pins over 60 ps at TC

ECO's check of the routed top::

    ECO before_func func WC setup 18.7 ps, hold 20.0 ps
    ECO before_func func BC setup 212.7 ps, hold -14.1 ps
    ECO before_func func endpoints under the 5 ps hold margin: 25, under 0: 9
    ECO before_func func port registers -45.3 to +17.1 ps from the mean of 728.0 ps
    ECO FAIL before_func: func has 9 endpoints under 0 ps of hold
    ECO FAIL before_func: func has port registers more than 45 ps from the mean
    ECO before_func_BC func BC port registers -50.3 to +18.0 ps from the mean of 459.4 ps
    ECO FAIL before_func_BC: func has port registers more than 45 ps from the mean at BC
    ECO before_func_TC func TC port registers -46.2 to +17.8 ps from the mean of 556.3 ps

Setup held: 20.0 ps at the global route, 18.7 ps routed. Fast hold and one
early port register did not. The worst hold path is a scan hop between two
top registers, ``cfg_out_data[0]`` to ``u_aggregate.g_term[0].partial3[9]``
(SI), whose clocks read 364.8 and 473.9 ps at the fast corner in the
check's three-corner session, 109 ps apart; the early port register at the
fast corner (-50.3 ps) would have failed the sign-off's 50 ps, and only the
new per-corner session saw it. The swaps then ran::

    ECO swap_func func swaps: 26, 1 endpoints under 0 ps of hold, WC setup 18.7 ps
    ECO after_func func BC setup 212.7 ps, hold -2.1 ps
    ECO after_func_BC func BC port registers -50.3 to +18.0 ps from the mean of 459.4 ps

The port-register swaps read the slow corner's late arrivals (worst
45.3 ps, under their 46 ps aim), so they did nothing for the fast corner,
and the check after the swaps failed; the post-route round's repair
followed (``ECO repair nets to reroute: 385``) and its route, which has
never been sign-off clean, ran. By 04:00 UTC it had ended::

    ECO ROUTE guides restored: 168493 on 20200 held nets
    ECO ROUTE violations: 0, unrouted ECO nets: 0
    ECO ROUTE DONE

The checks after the round passed in every mode and at every corner, and
``top-eco`` ended with exit 0 at 04:07 UTC::

    ECO after_func func WC setup 13.3 ps, hold 10.3 ps
    ECO after_func func BC setup 210.5 ps, hold 4.0 ps
    ECO after_func func endpoints under the 5 ps hold margin: 5, under 0: 0
    ECO after_func func port registers -15.3 to +18.6 ps from the mean of 730.4 ps
    ECO after_func_BC func BC port registers -27.3 to +16.9 ps from the mean of 461.8 ps
    ECO after_func_TC func TC port registers -21.5 to +16.4 ps from the mean of 558.9 ps

The round took setup from 18.7 to 13.3 ps. The top's sign-off, which judges
whether that route is clean (``routing``, ``drc``), started at 04:07 and had
not ended when the session stopped.

Top sign-off of the post-route round, run again in the next session
(``make top-signoff TOP_SIGNOFF_JOBS=6`` in /var/cache/xpmc/r12a, 04:56 to
05:21 UTC on 26 December, beside the next clean-checkout run)::

    PASS  slack        30 of 30 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 771 s
    PASS  ir           2 of 2 items passed, 1013 s
    FAIL  routing      5 of 13 items passed, 1229 s
            fail rules/Corner_Spacing/M2: 22 ...
            fail rules/Corner_Spacing/M3: 37 ...
            fail rules/Corner_Spacing/M4: 4 ...
            fail rules/Lef58EolKeepOut/M3: 3 ...
            fail rules/Lef58EolKeepOut/M4: 3 ...
            fail rules/Lef58SpacingEndOfLine/M3: 1 ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 ...
            fail rules/Short/M6: 1 in build/signoff_full/xpmc_top/routing/violations.txt: inst:u_subcarrier5 and net7585 at 312.877 12.816 um

Every other check that had ended passed (22 of them, placement to ir). The
``drc`` check was stopped before it ended, once ``routing`` had failed, to
free its five cores. So r12a's ``make signoff`` would have failed at the
top's sign-off: the post-route round's route, whose own router reported 0
violations, broke 72 of the sign-off's routing rules, most of them corner
spacing on M2 to M4 in the band at y = 95 to 112 um where its nets run,
and one short on M6 against ``u_subcarrier5``. It is the third route of
that round that the sign-off has failed (``runs/top_eco.rst``). The own scripts that had ended by
04:26 all passed::

    checks              04:09 - 04:11  exit 0
    check-slvt          04:11 - 04:11  exit 0   SLVT share 22.8% of 387623 cells, at most 35%
    clock-report        04:11 - 04:13  exit 0
    flat-timing         04:07 - 04:26  exit 0
    FLAT func slow setup wns_ps 12.1 tns_ps 0.0 failing 0
    FLAT func slow hold wns_ps 10.3 tns_ps 0.0 failing 0
    FLAT func fast hold wns_ps 4.0 tns_ps 0.0 failing 0
    FLAT shift fast hold wns_ps 4.0 tns_ps 0.0 failing 0
    FLAT verdict PASS

Clock report at the slow corner: top registers' insertion up to 757.0 ps
against a mean of 729.5 ps (release 1.1: 830.5 and 697.6), and the
partitions now 6.0 to 51.4 ps before the register mean (release 1.1: 34.8
before to 12.6 after): bringing the early groups later moved the mean
later against the partitions.

Trial exp2: the new flow's top on release 1.1's partition
---------------------------------------------------------

/var/cache/xpmc/exp2: a clone of 6129564 with release 1.1's partition,
views and placed top copied in, from the tree step on (8 threads, at nice
5 to 10 beside r12a). Global route: WC setup 20.3 ps, port registers -29.1
to +9.6 ps (``runs/top_clock.rst``). Detailed route clean, then
``make top-eco``::

    ECO before_func func WC setup 34.9 ps, hold 15.1 ps
    ECO before_func func BC setup 226.4 ps, hold 0.6 ps
    ECO before_func func endpoints under the 5 ps hold margin: 3, under 0: 0
    ECO before_func func port registers -33.8 to +11.5 ps from the mean of 693.7 ps
    ECO before_func_BC func BC port registers -30.6 to +8.6 ps from the mean of 434.7 ps
    ECO before_func_TC func TC port registers -30.3 to +7.8 ps from the mean of 528.3 ps
    top-eco: the input passes the ECO's checks in every mode, and its files are the result

Hold instances (``hold*``) in the routed top: 2,962, against 4,244 in
release 1.1's (465 at partition ``sym_in_data`` pins, against 932).

``make top-bumps`` and ``make top-signoff TOP_SIGNOFF_JOBS=4`` on exp2,
with release 1.1's partition sign-off copied beside it, 01:45 to 03:17 UTC::

    PASS  slack        30 of 30 items passed, 405 s
    PASS  clocks       10 of 10 items passed, 854 s
    PASS  routing      6 of 6 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 5396 s
    FAIL  record       18 of 19 items passed, 0 s
            fail cell_area_um2: 2371.5, recorded as 2464.4 (within 49.3)
    SIGNOFF FAIL xpmc_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

    setup/func/SS: 0.034254 ns (at least 0), err_in_data[54] to u_subcarrier5/err_in_data[4]
    hold/func/FF: 9.8e-05 ns (at least 0), err_in_data[36] to u_subcarrier3/err_in_data[6]
    port_skew/func/SS/clk: 0.029292 ns (at most 0.05), cfg_out_data[28]$_SDFF_PN0_/CLK at 0.6187, mean 0.648; 0 of 71 port registers over
    port_skew/func/TT/clk: 0.026344 ns; port_skew/func/FF/clk: 0.025868 ns
    slew/func/TT: 39.375 ps (at most 60)
    figures: ... cell_area_um2=2371.5 wire_length_um=3.8143e+05 power_mw=376.02 ...

Every check of the design passed. ``record`` failed because the top's cell
area fell by 93 um2 (3.8%) from release 1.1's recorded figure, outside the
record's 2% tolerance: the figures are recorded again by the release run
(``SIGNOFF_FLAGS=--record``), and this trial was not one. Fast hold is
+0.1 ps, at an input port's path into a partition (its port budget), not
between registers: passing, and as thin as release 1.1's.

A narrower window at the global route, tried and not taken
----------------------------------------------------------

The early port register of r12a sat at -29.9 ps at the global route,
inside the edit's 30 ps window, and came out at -45.3 ps (slow) and
-50.3 ps (fast) routed. The global-route step was run again on a copy of
r12a's global route (/var/cache/xpmc/exp3, ``make top-port-clocks
ECO_PORT_WINDOW_PS=20``)::

    ECO grt port clocks: mean 761.3 ps over 2188 registers, 0 of 72 port registers late and 26 early by over 20 ps
    ECO grt port clocks: 12 registers of _21175_ behind 1 buffers: -25.2 to +6.7 ps
    ECO grt port clocks: 11 registers of clone_1__21175_ behind 1 buffers: -22.3 to +57.7 ps
    ECO FAIL grt: port registers -19.9 to +57.3 ps from the mean after the clock edits, beyond 45 ps

One buffer in front of a clock gate overshot by 80 ps, and the new limit
stopped the step. A scratch version that took such a buffer out again left
those registers at -80.6 ps, where they had read -22.3 ps: in these
sessions an edited net, and the net that pins return to, are probably timed
without their extracted wire, since the session reads the global route's
SPEF and estimates nothing after an edit. Neither change was committed; the
window stays at 30 ps. The readings of edited nets in the ECO's sessions are
therefore approximate, and the routed check is what judges them.

``make flat-timing`` on exp2, func mode (03:18 to 03:25 UTC)::

    FLAT func slow setup wns_ps 18.5 tns_ps 0.0 failing 0
    FLAT func slow hold wns_ps 15.1 tns_ps 0.0 failing 0
    FLAT func slow verdict PASS
    FLAT func fast hold wns_ps -0.0 tns_ps -0.0 failing 1
    FLAT func fast boundary_in_hold wns_ps -0.0 clock_skew_ps -467.8 from err_in_data[36] to u_subcarrier3/u_lms/error[6]$_SDFF_PN0_/D
    FLAT func fast verdict FAIL

    u_subcarrier3/u_lms/error[6]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  473.22  473.18   -0.04 (VIOLATED)

Flat timing misses fast hold by 0.04 ps at the same port path that the
top's sign-off reads at +0.1 ps: the error port's hold into partition 3,
whose budget counts from the top registers' mean clock arrival. The shift
mode's flat sessions had not ended when this record was written.

With the top ECO's hold floor at 3 ps (``ECO_HOLD_FLOOR_PS = 3`` for
``top-eco``, mk/eco.mk), ``make top-eco`` on exp2 again (6 threads, 03:30
to 03:45)::

    ECO FAIL before_func: func has 1 endpoints under 3 ps of hold
    top-eco: the input fails on slow-corner setup, hold, slew or port registers alone: threshold-voltage swaps, with no route
    ECO swap_func func swap endpoint u_subcarrier3/err_in_data[6]: hold 0.60 -> 3.94 ps
    ECO swap_func func swaps: 3, 0 endpoints under 0 ps of hold, WC setup 34.9 ps
    ECO after_func func BC setup 226.4 ps, hold 3.9 ps

and ``make flat-timing`` on that result (the first flat run's shift-mode
sessions were stopped for it)::

    FLAT func slow verdict PASS
    FLAT func fast hold wns_ps 3.3 tns_ps 0.0 failing 0
    FLAT func fast verdict PASS
    FLAT shift slow verdict PASS
    FLAT shift fast verdict PASS
    FLAT verdict PASS

The top's sign-off was not run again on the swapped top.

What it shows
-------------

* The ECO's new steps ran in a full run: the per-corner port-register
  sessions, the swaps (26 hold swaps), and the global-route step's target
  and limit, which passed.
* Setup now holds from the global route to the routed top on both
  partitions tried (20.0 to 18.7 ps; 20.3 to 34.9 ps).
* Fast hold and port-register skew at the fast corner still move by tens of
  picoseconds between two builds of one flow, and the ECO's swaps work from
  the slow corner's port-register arrivals only. Both are open.
* On release 1.1's partition, fast hold at the error ports into the
  partitions was at zero: +0.1 ps in the top's sign-off, -0.04 ps in flat
  timing. The top ECO's check now fails under 3 ps of hold, and on exp2
  its swaps then took flat timing's fast hold to +3.3 ps.
