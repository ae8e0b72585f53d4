Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 was marked from the second release run
(``runs/release_1_0_second_run.rst``), at e5cb3bd, whose ``make signoff``
ran end to end. This record is the first attempt.

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository
with build/ an empty folder (/var/cache/xpmc/rel2 on the build machine),
started at 0a55fd3 at 21:05 UTC on 24 December 2026. At 23:51 UTC, while
the top's flow was in clock-tree synthesis, the clone was fast-forwarded to
1acabe7. The commits between change the ECO stage's check (a hold floor
whose default, 0 ps, keeps the old verdict), add its threshold-voltage swap
branch, and change records; no step that had run or was running reads
anything they change except ``make top-port-clocks`` inside ``make
top-final``, which runs the ECO script's repair step, whose code did not
change. At 01:26 the clone went on to 32936f8 for the ECO's swaps, and the
steps after the ECO ran again at that commit (below); 32936f8 changes only
the ECO stage's swap branch and records. Beside it ran a
sign-off of variant ``g2`` and the swap trial (runs/top_eco.rst) and
``signoff run --release`` on the partition, up to 15 threads on 15 cores.

Steps
-----

From the ``signoff:`` lines of the run (UTC)::

    subcarrier-final    21:05 - 22:51  exit 0   (106 min)
    subcarrier-views    22:51 - 22:57  exit 0
    subcarrier-signoff  22:51 - 23:15  exit 0   SIGNOFF PASS
    top-final           22:57 - 01:12  exit 0   (135 min, port-register edits at the global route)
    top-eco             01:12 - 01:19  exit 2   (check failed; the repair that followed stopped, below)
    top-bumps           01:19 - 01:19  exit 0
    checks              01:19 - 01:21  exit 0
    top-signoff, idle-power, top-power, flat-timing, check-slvt,
    clock-report, ir-sum, views         exit 2   (no ECO result to read; top-signoff stopped by hand at 01:25)
    signoff: ended 2026-12-25 01:35 UTC  (exit 1)

So ``make signoff`` itself did not reach a signed-off top. The steps after
the ECO were run again by hand in the same clone on the ECO's swapped
database, from 01:40 (below).

Partition
---------

::

    SIGNOFF PASS xpmc_subcarrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_symbols_per_cycle=32 ... synth_cells=43956 die_area_um2=12529 core_area_um2=12037 cell_area_um2=5738.7 wire_length_um=1.9193e+05 power_mw=45.233 period_ns=1 setup_slack_ns=0.005496 hold_slack_ns=0.008002 timed_endpoints=11786 exceptions=4 excepted_endpoints=0
    ir drop/VDD 0.23329 % (at most 0.6), 1.63 mV at u_symbol_delay.u_sram_low/u_macro (40.09, 73.296)
    ir drop/VSS 0.26829 % (at most 0.6), 1.88 mV at u_symbol_delay.u_sram_low/u_macro (40.09, 73.296)
    clocks port_skew/func/SS/clk 0.029879 ns (at most 0.05), u_phase/aggregate[3][3]$_SDFF_PN0_/CLK at 0.3107, mean 0.2808; 0 of 2754 port registers over
    clocks slew/func/TT 56.969 ps (at most 60), in_data[56]$_SDFF_PN0_/CLK; 0 of 2770 pins over

Further figures of the partition's sign-off report (report.json)::

    placed_cells=46445 logic_cells=40162 registers=2770 utilisation_pct=54.33
    power_mw=45.233 macro_power_mw=24.287 (standard cells 20.95 mW)
    wire_length_um=191934 vias=473791 router_violations=0 drc_violations=0
    clock_skew_ns=0.0494 port_skew_ns=0.0326 clock_slew_ps=56.969

Pin capacitances of the views (slow, typical, fast): ``err_in_data[3]``
0.7228, 0.7506, 0.7933 fF; ``clk`` 8.8293, 9.1911, 9.7483 fF.

``lock`` reads "not applicable" in a clone outside the project's working
copy; in the working copy and in CI it passes. ``record`` wrote the figures
to runs/signoff.csv. The partition does not repeat the clean-checkout run
of b71b539 (setup +3.07 ps, hold +5.53 ps) with the same partition flow;
the source of the difference was not found.

``signoff run signoff/xpmc_subcarrier.toml --release -j 3 --out
build/signoff_release/xpmc_subcarrier`` in the same clone, on the same
database, 23:52 to 00:57 UTC::

    SIGNOFF PASS xpmc_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Partition views (``make subcarrier-views``): mean register clock latency
219.15 ps (slow), 170.02 ps (typical), 142.41 ps (fast), each view written
in a session of its own. Scan stitching::

    [INFO FLW-0936] Stitched 2770 scan flops into 8 chains of 346 346 346 347 346 346 346 347, removed 15 unloaded buffers.

Top: flow and ECO check
-----------------------

``make top-final`` ran end to end for the first time with the port
registers' edits at the global route (``make top-port-clocks``)::

    ECO grt port clocks: 8 buffers; port registers now -19.0 to +26.2 ps from the mean of 694.9 ps
    ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 20.5 ps, 0 clock pins over 60 ps at TC
    [INFO DRT-0199]   Number of violations = 0.   (detailed route, 4th iteration)

``make top-eco`` checked the routed top in both modes::

    ECO before_func func WC setup 20.6 ps, hold 17.3 ps
    ECO before_func func BC setup 209.3 ps, hold -5.6 ps
    ECO before_func func endpoints under the 5 ps hold margin: 9, under 0: 4
    ECO before_func func max slew violations: 1, max capacitance violations: 0
    ECO before_func func port registers -34.9 to +22.2 ps from the mean of 667.8 ps
    ECO FAIL before_func: func has 4 endpoints under 0 ps of hold
    ECO FAIL before_func: func has 1 slew and 0 capacitance violations

The four hold misses are scan hops between the top's own registers
(worst ``u_aggregate.g_term[7].partial1[16]/SI``, -5.61 ps at the fast
corner), and the slew miss is ``scan_out[34]`` at 338.5 ps against the
ECO's own 320 ps on every port. With a slew miss besides hold, the commit
under test sent the top to the post-route repair, which stopped in the
port-clock balance (``invalid command name "NULL"``, eco.tcl); that round
would have ended in the ECO route that is not sign-off clean
(runs/top_eco.rst) and taken about two hours.

The swaps were therefore extended to output ports over the slew limit
(32936f8: the port's driver one flavor faster) and to inputs that fail on
hold or slew alone, and the clone was fast-forwarded to 32936f8.
``make top-eco ECO_START=swap`` (from the checks above, 8 threads,
01:26 to 01:40) swapped 12 cells with no route::

    ECO swap_func func endpoints under the 5 ps swap target: 9
    ECO swap_func func swap endpoint u_aggregate.g_term[7].partial1[16]$_SDFF_PN0_/SI: hold -5.61 -> 2.10 ps
    ECO swap_func func swap endpoint u_aggregate.g_term[0].partial3[13]$_SDFF_PN0_/SI: hold -3.56 -> 6.63 ps
    ECO swap_func func swap endpoint u_aggregate.g_term[0].partial3[0]$_SDFF_PN0_/SI: hold -1.37 -> 6.81 ps
    ECO swap_func func swap endpoint u_aggregate.g_term[0].partial3[14]$_SDFF_PN0_/SI: hold -0.71 -> 7.87 ps
    ECO swap_func func swap output scan_out[34]: slew 338.5 -> 331.9 ps
    ECO swap_func func swaps: 12, 0 endpoints under 0 ps of hold, WC setup 20.6 ps
    ECO swap_shift shift swaps: 0, 0 endpoints under 0 ps of hold, WC setup 6180.6 ps

Ten launching registers and buffers went from L to R, and the driver of
``scan_out[34]`` (``wire5246``, BUFx24) from R to SL. The port stays over
the ECO's own 320 ps, so the ECO's check after the swaps fails on that
port, and a second round would follow: ``make top-eco`` was stopped once
the swapped database had its final report and GDS, and its check was run
again on its own (``ECO_START=check``). The sign-off's ``electrical``
check is the judge of that port (it passed ports at 328 to 337 ps before,
runs/top_eco.rst).

Top: the steps after the ECO, again on the swapped database
-----------------------------------------------------------

Run by hand in the same clone from 01:40, side by side as ``make signoff``
runs them: ``make
top-signoff SIGNOFF_FLAGS=--record``, ``make top-eco ECO_START=check``,
``make flat-timing``, ``make check-slvt``, ``make clock-report``, ``make
checks``, ``make top-power``, ``make idle-power``, ``make ir-sum``, then
``make views``.

The ECO's check of the swapped top (01:40 to 01:44)::

    ECO after_func func WC setup 20.6 ps, hold 17.3 ps
    ECO after_func func BC setup 209.3 ps, hold 2.1 ps
    ECO after_func func endpoints under the 5 ps hold margin: 1, under 0: 0
    ECO after_func func max slew violations: 1, max capacitance violations: 0
    ECO after_func func port registers -34.9 to +22.2 ps from the mean of 667.8 ps
    ECO FAIL after_shift: shift has 1 slew and 0 capacitance violations

The slew miss is ``scan_out[34]`` at 331.9 ps against the ECO's own 320 ps.

``make top-power`` first ran with its own output folder and no partition
run beside it, and its power check counted the partitions as nothing::

    note: the power of xpmc_subcarrier is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=14.637

Run again with the partition's run linked beside it (now part of
``make top-power``, a4aff46)::

    note: each xpmc_subcarrier counts with the 45.23 mW of its own run
    figures: power_mw=376.5

The per-instance table that ``make ir-sum`` reads (power/instances.tsv) is
byte-identical between the two runs: the partitions' rows are 0 in both,
and the sum takes the partitions' currents from the partition's own table.
The new check in ``make top-power`` fails on the first run's log and passes
on the second's.

``make flat-timing`` (01:40 to about 02:10) fails::

    FLAT func slow setup wns_ps -4.4 tns_ps -4.4 failing 1
    FLAT func slow boundary_in_setup wns_ps -4.4 clock_skew_ps -564.4 from err_in_data[61] to u_subcarrier6/u_lms/error[1]$_SDFF_PN0_/D
    FLAT func fast hold wns_ps -0.2 tns_ps -0.2 failing 1
    FLAT func fast ... cfg_out_data[25]$_SDFF_PN0_ to scan_out[66] (output port)
    FLAT shift slow verdict PASS

The top's sign-off, timed on the partition's views, passes ``slack`` on the
same database, so these are the difference between the views and flat
timing: setup into a partition at an ``err_in`` port and hold at an output
port. Neither was repaired in this session.

The top's sign-off (``--record``, 8 jobs, from 01:40), as far as it had
gone when this was written::

    PASS  electrical   13 of 13 items passed, 149 s
    PASS  slack        30 of 30 items passed, 150 s
    PASS  power        3 of 3 items passed, 561 s
    PASS  clocks       10 of 10 items passed, 598 s
    PASS  routing      6 of 6 items passed, 921 s
    PASS  ir           2 of 2 items passed, 1126 s
    PASS  lvs          7 of 7 items passed, 1144 s
    PASS  mutants      2 of 2 items passed, 1206 s

and every function check (design, bench, coverage, gatesim, equiv, rtl,
crossings, structure, sdc, constrained, exceptions) passed; DRC had not
ended.

Own scripts that had ended when this was written::

    rest: flat-timing ended 02:11 with exit 2    (FLAT verdict FAIL, above; shift fast hold -0.2 ps too)
    rest: check-slvt ended 02:11 with exit 0     SLVT share 22.8% of 389179 cells, at most 35%
    rest: clock-report ended 02:14 with exit 0
    rest: checks ended 02:17 with exit 0         check-reset PASS; check-scan PASS (partition 8 chains of 346 and 347, top 4 of 547); check-latency PASS (exchange 2 cycles, error port to tap 4)

``make idle-power``, ``make ir-sum`` and ``make views`` were still running.

``runs/pictures/top_release.png`` is the flow's final report picture of the
swapped top (``final_all.webp.png`` from ``make top-eco``'s report step),
scaled to 900 pixels with ImageMagick (``convert -resize 900x -colors 128``).

The top's sign-off ended at 02:45::

    PASS  drc          3 of 3 items passed, 3873 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS xpmc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=2501 wire_length_um=3.8492e+05 power_mw=376.5 period_ns=1 setup_slack_ns=0.020675 hold_slack_ns=0.002103 timed_endpoints=14510 exceptions=8 excepted_endpoints=4 max_delays_ns=11
    slack setup/func/SS 0.020675 ns, err_in_data[69] to u_subcarrier6/err_in_data[9]
    slack hold/func/FF 0.002103 ns, partition_req_valid[5]$_SDFF_PN0_/QN to u_aggregate.g_term[7].partial1[16]$_SDFF_PN0_/SI
    clocks port_skew/func/FF/clk 0.033839 ns (at most 0.05), 0 of 71 port registers over
    clocks slew/func/TT 44.136 ps (at most 60), 0 of 2188 pins over
    ir drop/VDD 1.3901 % (at most 1.8), 9.73 mV at u_subcarrier3 (534.996, 156.045)
    ir drop/VSS 1.316 % (at most 1.8), 9.21 mV at u_subcarrier4 (534.996, 51.483)

``record`` wrote both levels' figures to runs/signoff.csv (committed).
``make idle-power`` passed (``IDLE_POWER ratio_pct 3.37 limit 14``).
``make ir-sum`` (from 02:34) and ``make views`` had not ended at landing,
and ``signoff run --release`` was not run on the top.

Verdict of the release run: both levels give SIGNOFF PASS, the top on the
ECO's swapped database; ``make signoff`` alone did not (its ECO step
failed), and flat timing fails. Release 1.0 is not marked.
