Layout of the ungated filter branch
===================================

The RTL of f7d88b8 puts each partition's filter branch (neighbor filters,
phase unit, power history and LMS pipeline) on the ungated clock, and both
levels were laid out again from it with ``make signoff
SIGNOFF_FLAGS=--record``, each time in a fresh clone under /var/cache/xpmc
with an empty HOME and build/ an empty folder inside the clone. The first
run (r14a) failed at both levels. Its two causes were mended in the flow,
and the second run (r14c) is the layout recorded here.

r14a: f7d88b8
-------------

Started 16:13 UTC on 26 December 2026. The partition's flow ended at 16:58
and its sign-off failed one check::

    FAIL  clocks  8 of 10 items passed
          fail slew/func/TT: 69.336 ps (at most 60), in_data[48]$_SDFF_PN0_/CLK; 6 of 2770 pins over
    figures: ... setup_slack_ns=0.011507 hold_slack_ns=0.010703 ...

All six pins were on ``clknet_leaf_18_u_symbol_delay.clk``, where the tree
hook had also hung the lower symbol-delay SRAM (``FLW-0932 ... on
clknet_leaf_18_u_symbol_delay.clk, 16.6 um from its driver``). Its two clock
pins take 25 fF each, so the leaf drove 65 fF, of which 50 fF sat 16 um
away. With the filter gate gone the tree's leaves fell differently, and the
nearest leaf was one with 20 registers on it. The hook now gives each SRAM
a buffer of the leaf's own type at the SRAM's clock pins, fed from the net
that feeds the nearest leaf buffer (a85a4f9, f45716f). On a copy of r14a's
placement (the same bytes as r14c's, ``3_place.odb`` md5 02b5b060...), the
tree step with the hook gave, on placement parasitics at TT:

.. list-table::
   :header-rows: 1

   * - Hook
     - ``in_data[48]`` clock pin
     - SRAM clock pins
   * - buffer beside the leaf buffer (a85a4f9)
     - 16.1 ps, 235.2 ps
     - 39 to 61 ps, 258 to 275 ps
   * - buffer at the SRAM's pins (f45716f)
     - 16.3 ps, 237.1 ps
     - 27.2 to 27.6 ps, 247 to 272 ps

(slew, then late arrival). The routed slew at ``in_data[48]`` was 69.3 ps,
so the placement figures show the load moved off the leaf, not the routed
value.

The top's flow of r14a stopped in its global-route step::

    ECO grt port clocks: mean 802.9 ps over 2188 registers, 45 of 72 port registers late and 0 early by over 30 ps
    ECO grt port clocks: 9 late registers on clknet_late_57325 (+79.3 ps) have no net of their domain within 80 um
    ECO grt port clocks: 0 buffers; port registers now -20.9 to +79.4 ps from the mean of 802.9 ps
    ECO FAIL grt: port registers -20.9 to +79.4 ps from the mean after the clock edits, beyond 45 ps

The late ones were the decoder's 32 word registers, 12 response registers
and ``req_wdata[25]``, each group behind its own clock gate (``_21169_``,
``_21175_``, ``_21172_``), so no other net of their domain existed. The
step now moves such a gate's clock pin to an earlier net of the gate's own
domain, where every register behind the gate is more than half the window
late (50f01ce). The step run again on r14a's global route with that script
passed::

    ECO grt port clocks: clock gate _21175_ (12 port registers) from clknet_leaf_0_core_clk to clknet_1_0_1_core_clk_regs, 9 um away, behind 1 buffers: +74.0 to +8.4 ps
    ECO grt port clocks: clock gate _21169_ (32 port registers) from delaynet_19_clk to delaynet_27_clk, 60 um away, behind 1 buffers: +78.8 to +27.5 ps
    ECO grt port clocks: clock gate _21172_ (1 port registers) from clknet_leaf_0_core_clk to delaynet_42_clk, 8 um away, behind 1 buffers: +56.4 to -3.4 ps
    ECO grt port clocks: 3 buffers; port registers now -7.2 to +30.2 ps from the mean of 800.8 ps
    ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 20.5 ps, 0 clock pins over 60 ps at TC

That trial ran in r14a's clone with the new script copied in, and went no
further. r14a's other steps failed for want of the ECO's result.

r14c: f45716f, top flow at 50f01ce
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at f45716f
(/var/cache/xpmc/r14c), started at 17:23 UTC. What was done by hand:

- 17:37, during the partition's flow: fast-forward to 50f01ce, which changes
  only ``flow/scripts/port_clock_balance.tcl``. The partition's flow does
  not read it.
- 18:24: the top's global-route step failed (below), and every later step
  failed for want of its result. The views step, the last, was stopped at
  about 18:32 after it had written the partition's Liberty views again from the
  same database (the same mean latencies, 220.25, 171.44 and 144.05 ps).
- 18:33: fast-forward to a8f4c7b, the views dated back to 18:05:30 (before
  the top's synthesis, so that ORFS keeps the top's stages up to the global
  route), and the top's steps started again with the step rules of
  ``mk/signoff.mk``. The global-route step stopped on a Tcl error in the new
  code (``missing operator at _@_``).
- 18:39: fast-forward to f6ae507 (that line alone), and the top's steps
  started again at 18:41, the same way.
- 19:28: fast-forward to 2d6901d (the scan shift simulation, below) and the
  ``checks`` step run again by its rule. 19:54: fast-forward to 668ad51 (the
  IR sum's connection points, below) and ``ir-sum`` run again. 20:12: the
  ``views`` step run by its rule, as the last.

So r14c is not a clean ``make signoff`` of one commit. The partition's
flow and views read the same files at f45716f and at 668ad51.

Steps (UTC)::

    subcarrier-final    17:23 - 18:05  exit 0
    subcarrier-views    18:05 - 18:08  exit 0
    subcarrier-signoff  18:05 - 18:18  exit 0   SIGNOFF PASS
    top-final           18:08 - 18:24  exit 2   (global-route step)
    top-final           18:41 - 19:10  exit 0   0 route violations
    top-eco             19:10 - 19:20  exit 0   (no swap, no route)
    top-bumps           19:20 - 19:20  exit 0
    top-power           19:20 - 19:21  exit 0
    checks              19:21 - 19:22  exit 2   (scan shift, top chains 64 and 66)
    check-slvt          19:22 - 19:23  exit 0
    clock-report        19:23 - 19:24  exit 0
    flat-timing         19:20 - 19:33  exit 0
    checks              19:28 - 19:29  exit 0   (again, at 2d6901d)
    idle-power          19:20 - 19:51  exit 0
    ir-sum              19:51 - 19:51  exit 2   (connection points)
    top-signoff         19:20 - 19:53  exit 0   SIGNOFF PASS
    ir-sum              19:54 - 20:12  exit 0   (again, at 668ad51)
    views               20:12 - 20:17  exit 0

Partition
---------

::

    SIGNOFF PASS xpmc_subcarrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.012197 ns (at least 0), err_in_valid to u_lms/error_valid$_SDFF_PN0_/D
    clocks slew/func/TT 26.77 ps (at most 60), in_data[59]$_SDFF_PN0_/CLK; 0 of 2770 pins over
    clocks port_skew/func/FF/clk 0.01927 ns (at most 0.05); 0 of 2754 port registers over
    ir drop/VDD 0.28371 % (at most 0.6), 1.99 mV at clkbuf_macro_u_symbol_delay_u_sram_low_u_macro (46.602, 85.05)
    ir drop/VSS 0.28286 % (at most 0.6), 1.98 mV at clkbuf_macro_u_symbol_delay_u_sram_low_u_macro (46.602, 85.32)
    figures: ... synth_cells=44464 ... cell_area_um2=5757 ... power_mw=46.119 period_ns=1 setup_slack_ns=0.012197 hold_slack_ns=0.009913 ...

    signoff run signoff/xpmc_subcarrier.toml -j 6 --release --out build/signoff_release/xpmc_subcarrier  (18:22 - 18:35)
    SIGNOFF PASS xpmc_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The tree hook gave each SRAM its buffer (``FLW-0932``, lower symbol-delay
SRAM on ``clkbuf_macro_u_symbol_delay_u_sram_low_u_macro`` from
``clknet_2_1_0_u_symbol_delay.clk``). The partition's worst drop is now at
that buffer, 0.28% against 0.6%. Against release 1.1's partition: setup
+12.2 ps (was +3.07), hold +9.9 ps (+5.53), clock pin slew 26.8 ps (57.1),
cell area 5757 um2 (5738.7), power 46.12 mW (45.23).

Top
---

The tree step left no late port register group (``FLW-0980 20 group
buffers, 0 of them for late port registers``; top registers' mean 711.0 ps,
partitions' registers 690.1 ps). The global-route step's first run read::

    ECO grt port clocks: mean 758.4 ps over 2188 registers, 1 of 71 port registers late and 12 early by over 30 ps
    ECO grt port clocks: 1 registers from clknet_leaf_20_exchange_clk to clknet_3_2_0_exchange_clk, 69 um away, behind 1 buffers: +41.4 to +73.9 ps, undone
    ECO grt port clocks: 1 registers from clknet_leaf_20_exchange_clk to clknet_3_0_0_exchange_clk, 76 um away, behind 1 buffers: +41.4 to +73.9 ps, undone
    ECO grt port clocks: 23 registers of _21175_ behind 1 buffers: -29.2 to +1.8 ps
    ECO grt port clocks: 1 buffers; port registers now -33.4 to +59.6 ps from the mean of 762.2 ps
    ECO FAIL grt: port registers -33.4 to +59.6 ps from the mean after the clock edits, beyond 45 ps

The register at +41.4 ps was inside the 45 ps limit. Each tried move
disconnects its pin, which drops the net's parasitics read from the global
route's SPEF, and the undo leaves the net timed without its wire. With
a8f4c7b a late group within the limit stays as it is, and the step then
read::

    ECO grt port clocks: 1 late registers on clknet_leaf_20_exchange_clk (+41.4 ps, latest +41.4) are within 45 ps and stay
    ECO grt port clocks: 23 registers of _21175_ behind 1 buffers: -29.2 to +1.8 ps
    ECO grt port clocks: 1 buffers; port registers now -29.9 to +41.1 ps from the mean of 758.7 ps
    ECO grt scan hops under 35 ps of hold: 1996, between clock branches: 198, delay cells: 280, left under the target: 0
    ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 25.5 ps, 0 clock pins over 60 ps at TC

The gate move of 50f01ce had nothing to do here: no late group behind a
gate. The routed top (0 route violations) read, in the ECO's checks::

    ECO before_func func WC setup 25.4 ps, hold 26.9 ps
    ECO before_func func BC setup 224.0 ps, hold 7.8 ps
    ECO before_func func clock pins over 60 ps at TC: 0 of 2188, worst 43.2 ps
    ECO before_func func port registers -35.2 to +45.1 ps from the mean of 715.6 ps
    ECO FAIL before_func: func has port registers more than 45 ps from the mean
    ECO swap_func func swap port registers: worst 45.1 ps from the mean over WC BC TC, limit 46.0 ps
    ECO swap_func func swaps: 0, 0 endpoints under 0 ps of hold, WC setup 25.4 ps

so the swap branch took it with no swap (the port register within the swap
stage's limit), and ``top-eco`` passed with no route.

The top's sign-off (``build/signoff_full/xpmc_top``, with ``--record``)::

    SIGNOFF PASS xpmc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    slack setup/func/SS 0.025419 ns (at least 0), u_reset_sync.stage2_n$_DFF_P_/QN to u_exchange_gate.u_icg/ENA
    slack hold/func/SS 0.026934 ns; hold/func/FF 0.007836 ns (shift mode the same)
    clocks port_skew/func/SS/clk 0.041293 ns (at most 0.05), pwr_upper_data[4]$_SDFF_PN0_/CLK at 0.7102, mean 0.6689; 0 of 70 port registers over
    clocks port_skew/func/FF/clk 0.039238 ns (at most 0.05)
    clocks slew/func/TT 43.232 ps (at most 60), agg_data[13]$_SDFF_PN0_/CLK; 0 of 2188 pins over
    crossings static/u_subcarrier*.cfg_rsp_rdata[17] 120 crossings; unlisted/func 0 crossings with no [[crossing]] entry
    ir drop/VDD 1.4194 % (at most 1.8), 9.94 mV at u_subcarrier3 (534.996, 156.045)
    ir drop/VSS 1.3419 % (at most 1.8), 9.39 mV at u_subcarrier4 (534.996, 51.483)
    levels xpmc_subcarrier build/signoff_full/xpmc_subcarrier/report.json says PASS
    figures: ... synth_cells=11900 ... cell_area_um2=2331.2 wire_length_um=3.9649e+05 power_mw=383.01 period_ns=1 setup_slack_ns=0.025419 hold_slack_ns=0.007836 ...

The static crossing entry for the partitions' response data names bits 17
to 31 alone (one name a bit), and it covers 120 crossings: 15 bits of eight
partitions. Bits 0 to 16 are timed through the views, since no crossing is
left without an entry.

``signoff run --release`` on this top, in the clone after the recorded
sign-offs::

    signoff run signoff/xpmc_top.toml -D top=build/xpmc_top/results/asap7/xpmc_top/eco -j 6 --release --out build/signoff_release/xpmc_top  (19:55 - 20:39)
    SIGNOFF PASS xpmc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its ``record`` check compares with the ``runs/signoff.csv`` that this run's
``--record`` had written.

Own scripts
-----------

::

    checks        RESET FOURSTATE PASS; check-scan subcarrier PASS, check-scan top PASS (after 2d6901d); check-latency PASS
                  (exchange 2 cycles beyond the fine delay, error port to tap in use 4 cycles, limit 5)
    check-slvt    SLVT share 20.8% of 388598 cells (partition 9966 of 46388, top 1090 of 17494), at most 35%: PASS
    clock-report  CLOCK macro internal latency 220.25 ps (slow), 144.05 ps (fast): partition clk pins from
                  -49.1 ps (u_subcarrier3) to +3.1 ps (u_subcarrier4) from the top registers' mean at the slow
                  corner, -32.3 ps to +2.5 ps at the fast corner
    idle-power    IDLE_POWER idle_mw 24.728 (clock 13.572), workload_mw 219.518, ratio_pct 11.26 (limit 14): PASS
    flat-timing   FLAT verdict PASS: func slow setup +24.0 ps, func fast hold +7.8 ps, shift fast hold +7.8 ps
    ir-sum        signoff load worst 2.14% (VDD, u_subcarrier3, 14.98 mV: partition 2.04 + top 12.94), steady load
                  worst 1.57%, against 3.0%: PASS (table: runs/ir_sum_instances_r14c.rst; 1488 connection points
                  a rail and copy, 93 VDD vias on the top's own M6 left out in each upper-row copy)
    views         ABSTRACT PASS; the top's GDS holds the partition on 37 layers

The clock report now adds the mean register latency written beside each
view (``mk/clock.mk``). The middle of the view's clock tree paths, which it
added before, is 225.82 ps at the slow corner and 148.13 ps at the fast one
in this run's views (awk of the views, the old rule's own expression), so
each partition would have read 5.6 ps and 4.1 ps later.

The idle share is 11.26% against 3.32% in release 1.1 (7.34 of 221.44 mW):
the filter branches are clocked in the idle run. The scan shift check first
failed on the top::

    chain 64: 547 flops, 260 buffers, 0 inverters, inverting; out after 546, inverted
    chain 66: 547 flops, 638 buffers, 0 inverters, inverting; out after 546, inverted

The simulation is zero-delay, and chain 64 hops from
``u_config_decoder.word[11]`` (7 cells from the clock port) to
``pwr_lower_valid[7]`` (28 cells), so the data could pass the second flop at
the same edge. With 10 ps from clock to output on the flops (2d6901d, a
run-time copy of the kit's models) all four chains come out after 547
cycles, the partition's eight still pass, and ``--bypass 65`` still fails
(546 cycles, the missing link named). The first IR sum stopped on a
connection point that is a via onto the top's own M6 strap (668ad51).

Checks seen failing
-------------------

Each new guard was run once on a bad input:

- The clock report's partition latency (``mk/clock.mk``): ``make
  clock-report-slow`` with ``SUBCARRIER_VIEWS`` pointed at a copy whose
  ``xpmc_subcarrier_slow.latency`` holds the key without a value stopped
  with ``CLOCK FAIL: no mean register latency in ...`` and exit 2.
- ``scripts/clock_report.tcl`` with ``CLOCK_MACRO_INTERNAL=abc`` on r14a's
  routed partition stopped with ``[ERROR FLW-0995] unreadable macro internal
  latency 'abc'``.
- The SRAM clock buffer hook (``flow/scripts/post_cts.tcl``) sourced on the
  placed partition, before any tree, with the lower SRAM's pins held out and
  its gate renamed, stopped with ``[ERROR FLW-0939] leaf u_symbol_delay.clk
  for u_symbol_delay.u_sram_low/u_macro is driven by spoiled_driver
  (ICGx2_ASAP7_75t_R), not by a tree buffer``.
