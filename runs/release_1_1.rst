Release 1.1: the fourth make signoff from a clean checkout
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository
at 79a8d1a, with build/ an empty folder inside it (/var/cache/xpmc/rel5 on the
build machine), started at 15:15 UTC on 25 December 2026 on 15 cores. Nothing
was done by hand during the run: no fast-forward, no stopped or repeated
step. Beside it ran, at lower priority, the view writer's guard test
(``make subcarrier-views-guards`` in another build folder,
``runs/flat_model_edge.rst``), a CI trial of c8628a5 and, once each level's
recorded sign-off had ended, ``signoff run --release`` on that level. The
commits after 79a8d1a add that guard test (a target and its variables in
``mk/subcarrier.mk``, which no step of ``make signoff`` uses, and its own
script) and records.

Steps
-----

From the ``signoff:`` lines of the run (UTC)::

    subcarrier-final    15:15 - 16:31  exit 0   (76 min)
    subcarrier-views    16:31 - 16:36  exit 0
    subcarrier-signoff  16:31 - 16:51  exit 0   SIGNOFF PASS
    top-final           16:36 - 18:03  exit 0
    top-eco             18:03 - 18:16  exit 0   (swaps, no route)
    top-bumps           18:16 - 18:16  exit 0
    top-power           18:16 - 18:18  exit 0
    checks              18:18 - 18:20  exit 0
    check-slvt          18:20 - 18:20  exit 0
    clock-report        18:20 - 18:22  exit 0
    flat-timing         18:16 - 18:35  exit 0
    idle-power          18:16 - 18:54  exit 0
    top-signoff         18:16 - 19:04  exit 0   SIGNOFF PASS
    ir-sum              18:54 - 19:12  exit 0
    views               19:12 - 19:20  exit 0
    signoff: every step passed
    signoff: ended 2026-12-25 19:20 UTC  (4 h 05 min)

The run took 76 minutes less than the third run (5 h 21 min), of which 21
in the partition's flow and 23 in the top's; the third run shared the
machine with more trials.

Partition
---------

The partition is the second release run's and the third run's to the byte
(routed netlist md5 2f4f07e8..., database md5 c187c7a0...), with the same
views' mean latencies (219.06, 169.88 and 142.24 ps)::

    SIGNOFF PASS xpmc_subcarrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=43956 die_area_um2=12529 core_area_um2=12037 cell_area_um2=5738.7 ... power_mw=45.234 period_ns=1 setup_slack_ns=0.003072 hold_slack_ns=0.005528 timed_endpoints=11786 exceptions=4 excepted_endpoints=0

    signoff run signoff/xpmc_subcarrier.toml -j 6 --release --out build/signoff_release/xpmc_subcarrier  (16:51 - 17:11)
    SIGNOFF PASS xpmc_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

The top's flow is the first to count the reset synchroniser's second stage
among the port registers in its global-route step (65f2111,
``ECO_SYNC_PORTS``); the third run's top had counted the first stage alone
there. The step read and left::

    ECO grt port clocks: mean 755.3 ps over 2188 registers, 7 of 72 port registers late and 32 early by over 30 ps
    ECO grt port clocks: 2 registers from clknet_far_27246 to clknet_far_107254, 75 um away, behind 1 buffers: +75.2 to +40.7 ps
    ECO grt port clocks: 4 buffers; port registers now -29.0 to +47.9 ps from the mean of 755.8 ps
    ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 10.0 ps, 0 clock pins over 60 ps at TC

(third run: 71 port registers, the first stage alone moved to a delay net,
7 buffers, -29.1 to +47.8 ps). The routed top then read, in the ECO's
checks::

    ECO before_func func WC setup 23.0 ps, hold 36.9 ps
    ECO before_func func BC setup 216.9 ps, hold -5.3 ps
    ECO before_func func port registers -39.5 to +37.0 ps from the mean of 698.4 ps
    ECO FAIL before_func: func has 4 endpoints under 0 ps of hold

so the ECO took the swap branch: no setup endpoint under its 10 ps target,
no port register beyond the swap limit, and 15 hold endpoints under the
5 ps swap target, mended by 18 flavor swaps with no route
(``eco_swap_func.swaps.rpt``)::

    ECO swap_func func swap endpoint u_subcarrier7/cfg_req_addr[3]: hold -5.31 -> 2.54 ps
    ECO swap_func func swaps: 18, 0 endpoints under 0 ps of hold, WC setup 23.0 ps
    ECO after_func func BC setup 216.9 ps, hold 2.5 ps
    ECO after_func func port registers -39.5 to +37.0 ps from the mean of 698.4 ps

The top's sign-off (``build/signoff_full/xpmc_top``, with ``--record``)::

    SIGNOFF PASS xpmc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    slack setup/func/SS 0.022932 ns (at least 0), err_in_data[13] to u_subcarrier1/err_in_data[3]
    slack output_setup/func/SS 0.14854 ns (at least 0), u_subcarrier5/sym_out_data[56] to sym_out_data[696]
    slack hold/func/FF 0.002531 ns (at least 0), req_addr[3]$_SDFF_PN0_/QN to u_subcarrier7/cfg_req_addr[3] (shift mode the same)
    clocks port_skew/func/SS/clk 0.039602 ns (at most 0.05), u_reset_sync.stage2_n$_DFF_P_/CLK at 0.6923, mean 0.6527; 0 of 71 port registers over
    clocks port_skew/func/TT/clk 0.033597 ns (at most 0.05), cfg_out_data[15]$_SDFF_PN0_/CLK at 0.4645, mean 0.4981; 0 of 71 port registers over
    clocks port_skew/func/FF/clk 0.033243 ns (at most 0.05), cfg_out_data[15]$_SDFF_PN0_/CLK at 0.3774, mean 0.4106; 0 of 71 port registers over
    clocks slew/func/TT 42.676 ps (at most 60), partition_rst_n[5]$_DFF_P_/CLK; 0 of 2188 pins over
    electrical slew/func/SS 0 pins over; worst output1539/A 0.2661 ns (at most 0.32)
    ir drop/VDD 1.39 % (at most 1.8), 9.73 mV at u_subcarrier3 (534.996, 156.045)
    ir drop/VSS 1.3159 % (at most 1.8), 9.21 mV at u_subcarrier4 (534.996, 51.483)
    levels xpmc_subcarrier build/signoff_full/xpmc_subcarrier/report.json says PASS
    figures: ... synth_cells=11900 die_area_um2=1.2752e+05 core_area_um2=1.2575e+05 cell_area_um2=2464.4 wire_length_um=3.822e+05 power_mw=376.29 period_ns=1 setup_slack_ns=0.022932 hold_slack_ns=0.002531 timed_endpoints=14510 exceptions=8 excepted_endpoints=4 max_delays_ns=11

Against the third run's top: setup +22.9 ps (was +12.7), hold +2.5 ps (was
+1.2), port skew 39.6 ps at the slow corner and 33.2 ps at the fast one
(were 47.5 and 49.6, both at the synchroniser's second stage), clock pin
slew 42.7 ps (was 45.0). The synchroniser's second stage is now the worst
port register only at the slow corner, 10.4 ps inside the limit.

``signoff run --release`` on this top, with the partition's release run
beside it::

    signoff run signoff/xpmc_top.toml -D top=build/xpmc_top/results/asap7/xpmc_top/eco -j 6 --release --out build/signoff_release/xpmc_top  (19:04 - 20:10)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpmc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Own scripts
-----------

::

    checks        RESET FOURSTATE PASS; check-scan subcarrier PASS, check-scan top PASS; check-latency PASS
                  (exchange 2 cycles, error port to tap in use 4 cycles, limit 5)
    check-slvt    SLVT share 22.8% of 388739 cells (partition 10927 of 46177, top 1182 of 19323), at most 35%: PASS
    clock-report  CLOCK done (top slow: partition clk pins from -34.8 ps (u_subcarrier0) to +12.6 ps
                  (u_subcarrier5) from the register mean with the view's internal latency added)
    idle-power    IDLE_POWER idle_mw 7.341, workload_mw 221.441, ratio_pct 3.32 (limit 14): PASS
    ir-sum        signoff load worst 2.13% (VDD, u_subcarrier3), steady load worst 1.32%, against 3.0%: PASS
                  (table: runs/ir_sum_instances_release_1_1.rst)
    views         ABSTRACT PASS; the top's GDS holds the partition on 37 layers

Flat timing passes all four sessions (``build/flat/flat_timing.rpt``)::

    FLAT func slow setup wns_ps 18.5 tns_ps 0.0 failing 0
    FLAT func slow boundary_in_setup wns_ps 21.6 clock_skew_ps -572.2 from err_in_data[13] to u_subcarrier1/u_lms/error[3]$_SDFF_PN0_/D
    FLAT func fast hold wns_ps 0.7 tns_ps 0.0 failing 0
    FLAT func fast boundary_in_hold wns_ps 0.7 clock_skew_ps -149.1 from req_addr[3]$_SDFF_PN0_/QN to u_subcarrier7/u_regs.request_address[3]$_SDFF_PN0_/D
    FLAT shift slow setup wns_ps 6126.3 tns_ps 0.0 failing 0
    FLAT shift fast hold wns_ps 0.7 tns_ps 0.0 failing 0
    FLAT verdict PASS

The worst flat hold path is the top's worst hold path in its sign-off
(``req_addr[3]`` into ``u_subcarrier7``), 1.8 ps thinner flat than on the
partition's view.

The per-instance IR table differs from the second release run's by 0.02
points at most (``u_subcarrier6`` VDD 1.83% against 1.82%,
``u_subcarrier7`` VSS 1.84% against 1.83%, the top's cells on VDD 1.49%
against 1.47%), so the committed maps of that run
(``runs/pictures/ir_sum_VDD_release.png`` and ``ir_sum_VSS_release.png``)
stand for this one.

Top cell area
-------------

The top's cell area is 2464.4 um2 here and 2468.5 um2 in the third run,
against 2352 um2 in the second release run. Counting the cells of the
second release run's and the third run's tops by type (a session reading
each ``eco/6_final.odb``) put the growth in the hold buffers:
``hold*`` BUFx2 cells went from 2,558 to 4,171, and of their loads,
partition ``sym_in_data`` pins from 243 to 917. The third run's CTS-stage
hold repair began from 1,852 endpoints (TNS -17.5 ns) and ended at +3.6 ps
with 1,307 buffers, where the second release run's began from 1,557
(TNS -6.3 ns), stopped at -79.0 ps at ``u_reset_sync.stage1_n`` and kept
28. The views' check tables are not the direct cause: at every pin of the
fast and slow views their first point equals the old single value, and no
hold value at a slower edge exceeds the first by more than 0.5 ps. The two
tops' placements already differ at global placement, whose timing-driven
passes now read setup values that depend on the edge; why the CTS-stage
hold misses grew has not been traced further. The buffers cost area and
some power: the top's sign-off read 376.0 mW in the second release run and
376.3 mW in the third.

Release
-------

Both levels give SIGNOFF PASS in one clean-checkout ``make signoff`` with no
hand step, every own script passes, and ``signoff run --release`` passes on
both levels (28 and 29 checks). Release 1.1 is marked at 79a8d1a from
this run.
