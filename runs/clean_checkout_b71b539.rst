make signoff from a clean checkout of b71b539
=============================================

The first end-to-end run of ``make signoff SIGNOFF_FLAGS=--record``: a fresh
clone of b71b539 with build/ an empty folder, on this machine, beside the
top ECO work of ``runs/top_eco.rst`` (up to 19 threads on 15 cores at
times). It was started to find out whether the step graph works from
nothing, how long it takes, and whether a clean build repeats the recorded
builds. It is not release 1.0: the top did not pass (below), and the
commit to be released has since changed (the ECO stage).

Steps
-----

From ``signoff:`` lines of the run (UTC, 24 December)::

    subcarrier-final    02:16 - 03:38  exit 0   (82 min)
    subcarrier-views    03:38 - 03:44  exit 0
    subcarrier-signoff  03:38 - 04:02  exit 0   SIGNOFF PASS
    top-final           03:44 - 05:28  exit 0   (104 min)
    top-bumps           05:28 - 05:28  exit 0
    checks              05:28 - 05:32  exit 0
    check-slvt          05:28 - 05:28  exit 2   (no build/checks folder yet)
    clock-report        05:28 - 05:32  exit 0
    flat-timing         05:32 - 06:02  exit 2   (FAIL, below)
    idle-power          05:32 - 06:36  exit 0   3.37%, PASS
    top-signoff         05:28 - 06:42  exit 2   SIGNOFF FAIL (below)
    ir-sum              06:42 - 07:22  exit 0   PASS, both loads
    views               07:22 - 07:32  exit 0
    signoff: ended 2026-12-24 07:32 UTC   (5 h 16 min; exit 1: top-signoff,
             check-slvt and flat-timing FAILED, every other step passed)

``check-slvt`` failed on a missing folder: it wrote its log into
``build/checks`` before ``checks``, which makes that folder, had done so.
48cd8f8 makes the folder in ``check-slvt`` itself. That step's figure is
therefore not in this run.

Partition
---------

::

    SIGNOFF PASS xpmc_subcarrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=5738.7 wire_length_um=1.9193e+05 power_mw=45.234 setup_slack_ns=0.003072 hold_slack_ns=0.005528

``lock`` reads "not applicable" in a clone outside the project's own
working copy; in the working copy and in CI it passes. The build does not
repeat the clean checkout of 627e5ab bit for bit: setup +3.07 ps against
+3.11, hold +5.53 against +5.84, wire length 191,930 um against 191,960.
The partition flow did not change between the two commits; the source of
the difference was not found.

Top
---

The top came out different from the fourth pass that the working copy
holds (built at 5c2d4a3 on the views of the 627e5ab partition), since its
partition views differ slightly::

    FAIL  slack        30 of 32 items passed
        fail pending/setup/func/SS: nothing fails under the pending row: remove the row
        fail pending/hold/*/FF: nothing fails under the pending row: remove the row
    OPEN  clocks
        fail port_skew/func/SS/clk: 0.058001 ns (at most 0.05), u_reset_sync.stage2_n$_DFF_P_/CLK at 0.7268, mean 0.6688; 1 of 71 port registers over
        fail port_skew/func/TT/clk: 0.054338 ns (at most 0.05), same register, mean 0.5079
        fail port_skew/func/FF/clk: 0.052036 ns (at most 0.05), same register, mean 0.4172
    PASS  lvs          7 of 7 items passed
    FAIL  routing      6 of 7 items passed
        fail pending/rules/Short/M6: nothing fails under the pending row: remove the row
    PASS  ir, drc (sampled), electrical, levels, goals, mutants and the rest
    figures: ... wire_length_um=3.8026e+05 power_mw=375.9 setup_slack_ns=0.002053 hold_slack_ns=0.001753
    SIGNOFF FAIL xpmc_top (not signed off): 25 passed; failed: routing, slack; open: clocks

(``clocks`` is open, not failed, because the pending row of the fourth
pass still covers the port-skew item.) This build routes clean and meets setup (+2.1 ps) and hold
(+1.8 ps); its one miss is the reset synchroniser, 58.0 ps after the mean
at the slow corner, the same cause as the fourth pass's (its far buffer on
a long wire). The ``routing`` and ``slack`` failures are the pending rows of
the fourth pass that have nothing left to cover.

Own scripts
-----------

- ``checks``: all passed.
- ``clock-report``: ran.
- ``flat-timing``: FAIL, func and shift at the fast corner, hold -1.1 ps at
  two endpoints; slow corner passes (setup +12.6 ps).
- ``idle-power``: 3.37%, PASS.
- ``ir-sum``: the sign-off load's sum gave ``ir_sum: signoff worst 2.13%
  against 3.0%`` and ``ir_sum: signoff PASS`` (largest bump 46.09 mA, VSS
  r0c1, mean 27.97 mA); the steady load (workload window 600.5 to 1100.5 ns)
  gave 1.24%, and the step ended ``ir-sum: PASS, both loads``.
- ``views``: passed (the partition's LEF, Liberty of each corner, netlist,
  SPEF and SDC, the top's GDS, netlist, SPEF and SDC, and the abstract
  check).

The same sum, run again on this build's data with the scripts of 89185e7,
which draw both rails, gave the same figures and the maps
``pictures/ir_sum_VDD_b71b539.png`` and ``pictures/ir_sum_VSS_b71b539.png``
(each scaled to its 21.00 mV limit, 3% of 0.70 V, at 1.25 times the
sign-off's load; SRAMs at their specified power, so the figures are
estimates). The worst drop of each instance and of the top's own cells on
each rail is in ``ir_sum_instances_b71b539.rst``: 1.79 to 2.13% on VDD and
1.56 to 2.09% on VSS for the eight copies, 1.47% and 1.55% for the top's
cells, every one under 3%. The first pass, before the grid work, read 5.94%
(``ir_first_pass.rst``; its VSS map was not kept).

.. image:: pictures/ir_sum_VSS_b71b539.png

What it showed
--------------

- The step graph runs from an empty build/ and in the expected order; the
  partition and top flows took 82 and 104 minutes on 8 threads, and the
  whole run 5 hours 16 minutes.
- A clean build does not repeat an earlier one exactly, even at the same
  thread count, so a routed-database ECO written for one build (names of
  nets and buffers in ``flow/xpmc_top/eco_clock_edits.txt``) does not carry
  over to the next: the clock edits' script fails on a name it cannot find,
  and ``make top-clock-trial`` has to be run on the new build.
