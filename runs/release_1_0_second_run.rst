Release 1.0: the second make signoff from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository
with build/ an empty folder (/var/cache/xpmc/rel3 on the build machine),
started at e27b965 at 03:18 UTC on 25 December 2026, on 15 cores. The
clone was fast-forwarded three times while the partition's flow ran, each
time before any step that reads what the new commits change:

* 03:47 to 4fada7e: flat timing's port reference and the ECO check's verdict
  on output-port slew (``runs/flat_reference.rst``);
* 04:05 to eb04502: the port-clock balance's missing net;
* 06:09 to e5cb3bd, while the top's flow was in detailed route: the ECO's
  port-register swaps and the swap branch's condition.

The commits between e27b965 and e5cb3bd change ``scripts/flat_timing.tcl``,
``flow/scripts/eco.tcl``, ``flow/scripts/port_clock_balance.tcl``,
``mk/eco.mk`` (the ECO stage's settings and recipe), the integration notes
and records; ``mk/signoff.mk``, which the running ``make signoff`` had read,
is unchanged. The steps that had started before a fast-forward read none of
the changed files, except that ``make top-final`` runs
``make top-port-clocks``, the ECO script's repair step on the global route,
at 05:49, after the first two fast-forwards and before the third; that step's
code is the same at eb04502 and e5cb3bd. So the run is the one that a
clean checkout of e5cb3bd gives. Beside it ran, at lower priority, the
trials in ``runs/flat_reference.rst``, a CI trial of eb04502 and
``signoff run --release`` on the partition.

Steps
-----

From the ``signoff:`` lines of the run (UTC)::

    subcarrier-final    03:18 - 04:58  exit 0   (100 min)
    subcarrier-views    04:58 - 05:05  exit 0
    subcarrier-signoff  04:58 - 05:23  exit 0   SIGNOFF PASS
    top-final           05:05 - 06:41  exit 0   (96 min, port-register edits at the global route)
    top-eco             06:41 - 06:44  exit 0   (the routed top passes the ECO's checks: copied unchanged)
    top-bumps           06:44 - 06:44  exit 0
    top-power           06:44 - 06:46  exit 0
    checks              06:46 - 06:49  exit 0
    check-slvt          06:49 - 06:49  exit 0
    clock-report        06:49 - 06:52  exit 0
    top-signoff         06:44 - 07:46  exit 0   SIGNOFF PASS
    idle-power          06:44 - 07:35  exit 0
    top-power           06:44 - 06:46  exit 0
    checks              06:46 - 06:49  exit 0
    check-slvt          06:49 - 06:49  exit 0
    clock-report        06:49 - 06:52  exit 0
    flat-timing         06:44 - 07:09  exit 2   (func slow: setup -7.2 ps at one endpoint)
    ir-sum              07:35 - 07:57  exit 0
    views               07:57 - 08:06  exit 0
    signoff: flat-timing FAILED (2); every other step passed
    signoff: ended 2026-12-25 08:06 UTC  (exit 1, 4 h 48 min in all)

So ``make signoff`` ran end to end without a hand step, and every step
passed except our own flat timing.

Partition
---------

::

    SIGNOFF PASS xpmc_subcarrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=43956 die_area_um2=12529 core_area_um2=12037 cell_area_um2=5738.7 wire_length_um=1.9193e+05 power_mw=45.234 period_ns=1 setup_slack_ns=0.003072 hold_slack_ns=0.005528 timed_endpoints=11786 exceptions=4 excepted_endpoints=0
    ir drop/VDD 0.23329 % (at most 0.6), 1.63 mV at u_symbol_delay.u_sram_low/u_macro (40.09, 73.296)
    ir drop/VSS 0.26829 % (at most 0.6), 1.88 mV at u_symbol_delay.u_sram_low/u_macro (40.09, 73.296)
    clocks port_skew/func/SS/clk 0.029028 ns (at most 0.05); port_skew/func/FF/clk 0.031881 ns; 0 of 2754 port registers over
    clocks slew/func/TT 57.088 ps (at most 60), in_data[56]$_SDFF_PN0_/CLK; 0 of 2770 pins over

    signoff run signoff/xpmc_subcarrier.toml --release -j 4 --out build/signoff_release/xpmc_subcarrier  (05:24 - 05:53)
    SIGNOFF PASS xpmc_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures (setup +3.07 ps, hold +5.53 ps) are those of the clean-checkout
run of b71b539 to the picosecond, and differ from the first release run's
+5.50 and +8.00 ps with the same partition flow. Up to the global route this
run's partition matched the first release run's metric for metric; its
extraction after the detailed route counted 365,713 RC segments against
365,761, so the two detailed routes differ.

Top
---

``make top-final`` put the port registers' clock edits on the global route
(``ECO grt port clocks: 13 buffers; port registers now -19.6 to +44.0 ps
from the mean of 761.3 ps``), and the flow's detailed route followed. The
ECO's check of the routed top then passed in both modes, so
``make top-eco`` copied it unchanged and no swap or post-route round ran::

    ECO before_func func WC setup 13.4 ps, hold 33.5 ps
    ECO before_func func BC setup 212.4 ps, hold 0.3 ps
    ECO before_func func output ports over 320 ps: 0 (a figure, not in the verdict)
    ECO before_func func clock pins over 60 ps at TC: 0 of 2188, worst 54.2 ps
    ECO before_func func port registers -31.6 to +20.4 ps from the mean of 720.1 ps
    top-eco: the input passes the ECO's checks in every mode, and its files are the result

The top's sign-off (``build/signoff_full/xpmc_top``)::

    SIGNOFF PASS xpmc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    slack setup/func/SS 0.013699 ns, scan_in[39] to u_subcarrier4/scan_in[7]
    slack hold/func/FF 0.000292 ns, cfg_out_data[10]$_SDFFCE_PP0P_/QN to u_aggregate.g_term[0].partial2[16]$_SDFF_PN0_/SI (shift mode the same)
    ir drop/VDD 1.3901 % (at most 1.8), 9.73 mV at u_subcarrier3 (534.996, 156.045)
    ir drop/VSS 1.3157 % (at most 1.8), 9.21 mV at u_subcarrier4 (534.996, 51.483)
    clocks port_skew/func/SS/clk 0.02627 ns, cfg_out_data[7]$_SDFF_PN0_/CLK at 0.6466, mean 0.6729; 0 of 71 port registers over
    clocks port_skew/func/TT/clk 0.02558 ns, mean 0.5116; port_skew/func/FF/clk 0.024343 ns, mean 0.4205
    clocks slew/func/TT 54.235 ps (at most 60), partition_enable[3]$_SDFF_PN0_/CLK; 0 of 2188 pins over
    electrical slew/func/SS worst output1456/A 0.2811 ns (at most 0.32)
    levels xpmc_subcarrier build/signoff_full/xpmc_subcarrier/report.json says PASS
    figures: power_mw=376.0 placed_cells=17740 cell_area_um2=2352.1 wire_length_um=380548 utilisation_pct=81.77 drc_violations=0 router_violations=0

The top is the same as variant ``g2`` of the b71b539 build to within
0.4 ps in the ECO's check (setup +13.8, hold +0.3 ps, port registers -31.5
to +20.4 ps there; ``runs/top_eco.rst``), as its partition is the same as
that build's. Its fast hold of +0.3 ps is thin, and it passes.

Own scripts
-----------

::

    checks        RESET FOURSTATE PASS; check-scan subcarrier PASS (8 chains of 346 and 347),
                  check-scan top PASS (4 chains of 547); check-latency PASS (exchange 2 cycles,
                  error port to tap in use 4 cycles, limit 5)
    check-slvt    SLVT share 22.9% of 387128 cells, at most 35%: PASS
    clock-report  CLOCK done (top slow: partition clk pins from -65.0 ps (u_subcarrier0) to -9.2 ps
                  (u_subcarrier1) from the register mean with the view's internal latency added)
    idle-power    IDLE_POWER idle_mw 7.488, workload_mw 221.082, ratio_pct 3.39 (limit 14): PASS
    ir-sum        signoff load worst 2.13% (VDD, u_subcarrier3), steady load worst 1.28%, against 3.0%: PASS
    views         ABSTRACT PASS; the top's GDS holds the partition on 37 layers
    flat-timing   FAIL (below)

The IR sum's per-instance table is committed as
``runs/ir_sum_instances_release.rst``, and its maps of both rails at
1.25 times the sign-off load as ``runs/pictures/ir_sum_VDD_release.png`` and
``runs/pictures/ir_sum_VSS_release.png`` (drawn by scripts/ir_sum_map.tcl in
``make ir-sum``, reduced to 128 colors with ImageMagick). The largest bumps
carried 43.31 mA (VDD, r0c10 over ``u_subcarrier4``) and 46.10 mA (VSS,
r0c1 over ``u_subcarrier7``), 1.55 and 1.65 times the mean of 27.98 mA.

Flat timing
-----------

Three sessions pass; functional mode at the slow corner misses one
endpoint (``build/flat/flat_timing.rpt``)::

    FLAT func slow reference_top clk registers 2188 mean_ps 672.9 pin u_aggregate.g_term[5].partial3[7]$_SDFF_PN0_/CLK pin_ps 672.9
    FLAT func slow setup wns_ps -7.2 tns_ps -7.2 failing 1
    FLAT func slow boundary_in_setup wns_ps -7.2 clock_skew_ps -570.8 from scan_in[39] to u_subcarrier4/u_phase/aggregate[0][12]$_SDFF_PN0_/SI
    FLAT func slow reference mean_all_ps 650.7 mean_top_ps 672.9 all_minus_top_ps -22.2
    FLAT func fast setup wns_ps 210.4 ... hold wns_ps 0.3         verdict PASS
    FLAT shift slow setup wns_ps 6093.1 ... hold wns_ps 30.6      verdict PASS
    FLAT shift fast setup wns_ps 6442.1 ... hold wns_ps 0.3       verdict PASS

The reference register is the one that the top's sign-off used at that
corner. The top's sign-off times the same path to the partition pin
``u_subcarrier4/scan_in[7]`` at +13.7 ps, its worst setup path. The two
reports differ inside the partition. The timing model gives the pin a setup
value of 15.6 ps against the partition's ``clk`` pin, which with the
register's 220.8 ps of clock latency inside the partition means 222.4 ps
from the pin to the flop's SI pin. Flat timing reads 243.2 ps for the same
stretch, 20.8 ps more. The top's long wire into the pin (behind
``wire9726``, ``BUFx12f_ASAP7_75t_R``, 18.8 fF) gives the pin a 73.8 ps
edge, and the first partition buffer behind it (``hold8266``) takes 71.2 ps
where the next ones take 29; the model's arcs are taken at a fixed 16 ps
edge (Ironstone-XPMC integration notes, Partition timing model), so the top's
analysis can't see that. In this mode ``scan_en`` is held at 0, so the
flop's multiplexer passes D and the SI path carries no functional data; the
constraints time it anyway (100 ps of input budget).

A diagnostic flat session on the same netlists and SPEF (not part of the
run, not applied to the database) replaced the two top buffers nearest the
pin by faster flavors of the same footprint::

    FIX before -7.188694 worst -7.188694
    FIX wire9726 -> BUFx12f_ASAP7_75t_L: endpoint 6.466161 worst 6.466161
    FIX wire9727 -> BUFx12f_ASAP7_75t_L: endpoint 16.544544 worst 16.544544

So two threshold-voltage swaps with no route would clear the miss. The ECO's
swaps read the top's analysis on the partition's views, which passes this
path, so they did not run. Flat timing has had three fixes at its causes
(one reset register for each partition, the ECO's margins for flat hold at
the partition pins, and the top's reference register, ``runs/flat_reference.rst``),
each of which cleared the miss it was aimed at; this one has a cause of its
own, and no repair of it has run.

Release runs
------------

``signoff run --release`` on the partition passed (28 checks, above). On
the top it started at 07:46, once the recorded run had written
``runs/signoff.csv``, with the partition's release run beside it
(``build/signoff_release``), on 6 jobs::

    signoff run signoff/xpmc_top.toml -D top=build/xpmc_top/results/asap7/xpmc_top/eco -j 6 --release --out build/signoff_release/xpmc_top  (07:46 - 08:56)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpmc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels therefore pass the release bars. The lock check is not
applicable in the clone, which has no locked limits beside it; CI runs it.

Also run
--------

A clean CI trial of 9c2afb3 (``.ci/run`` with an empty HOME, under
``nice -n 15`` beside the top's release run) passed in 19 min 49 s
(``ci: 4 passed, 0 failed``).
