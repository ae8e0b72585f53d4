Release 1.0: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository
with build/ an empty folder (/var/cache/xpmc/rel2 on the build machine),
started at 0a55fd3 at 21:05 UTC on 24 December 2026. At 23:51 UTC, while
the top's flow was in clock-tree synthesis, the clone was fast-forwarded to
1acabe7. The commits between change the ECO stage's check (a hold floor
whose default, 0 ps, keeps the old verdict), add its threshold-voltage swap
branch, and change records; no step that had run or was running reads
anything they change except ``make top-port-clocks`` inside ``make
top-final``, which runs the ECO script's repair step, whose code did not
change. The run is therefore the release run of 1acabe7. Beside it ran a
sign-off of variant ``g2`` and the swap trial (runs/top_eco.rst) and
``signoff run --release`` on the partition, up to 15 threads on 15 cores.

Steps
-----

From the ``signoff:`` lines of the run (UTC)::

    subcarrier-final    21:05 - 22:51  exit 0   (106 min)
    subcarrier-views    22:51 - 22:57  exit 0
    subcarrier-signoff  22:51 - 23:15  exit 0   SIGNOFF PASS
    top-final           22:57 -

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
