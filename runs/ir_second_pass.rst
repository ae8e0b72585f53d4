IR drop, second pass of both levels
===================================

``make ir-sum`` on both routed second-pass levels (partition 2413d26, top
b6627d7, IR scripts of 0c0589b), at 1.25 times the load, with the
sign-off's resistances and the top's bump sources. Each partition copy is
fed only at its own M6 to M7 crossings, its current goes into the top's
analysis there, and the two drops are added location by location. All
figures are estimates, since the SRAM power is specified or modelled, not
simulated.

.. image:: pictures/ir_sum_VDD_after.png

The map is the VDD sum at 1.25 times the sign-off's load, blue 0 to red
21 mV (the 3% limit). The first pass's map at the same scale is
``pictures/ir_sum_VDD_before.png``.

Each level alone, from the sign-off runs at the workload power::

    partition  PASS drop/VDD 0.33%, drop/VSS 0.25% (at most 0.6%)
    top        drop/VDD 1.39%, drop/VSS 1.31% (at most 1.8%)

Sign-off load
-------------

The sign-off's power tables (the whole bench run's average, SRAMs at the
Liberty model's power with the specified 3 and 4 mW added)::

    ir_sum: signoff worst 2.11% against 3.0%
    ir_sum: signoff PASS

=================  ====  ============  ================  =================================
Instance           Rail  Worst drop    Partition + top   Worst point (die, um)
=================  ====  ============  ================  =================================
u_subcarrier0      VDD   2.04%         1.82 + 12.43      u_sram_high (41.704, 186.864)
u_subcarrier1      VDD   2.07%         1.82 + 12.64      u_sram_low (201.514, 186.864)
u_subcarrier2      VDD   1.87%         1.82 + 11.26      u_sram_high (344.536, 186.864)
u_subcarrier3      VDD   2.11%         1.82 + 12.93      u_sram_low (504.346, 186.864)
u_subcarrier4      VDD   1.77%         1.82 + 10.53      u_sram_high (495.976, 20.280)
u_subcarrier5      VDD   2.05%         1.82 + 12.50      u_sram_low (352.906, 20.280)
u_subcarrier6      VDD   1.80%         1.82 + 10.79      u_sram_high (193.144, 20.280)
u_subcarrier7      VDD   1.99%         1.82 + 12.13      u_sram_low (50.074, 20.280)
top_cells          VDD   1.49%                           FILLER_751_354 (20.1690, 203.8500)
u_subcarrier0      VSS   1.88%         2.34 + 10.82      u_sram_low (50.074, 186.864)
u_subcarrier1      VSS   1.61%         2.19 + 9.10       u_sram_high (193.144, 186.864)
u_subcarrier2      VSS   1.97%         2.34 + 11.46      u_sram_low (352.906, 186.864)
u_subcarrier3      VSS   1.54%         2.19 + 8.60       u_sram_high (495.976, 186.864)
u_subcarrier4      VSS   2.07%         2.34 + 12.13      u_sram_low (504.346, 20.280)
u_subcarrier5      VSS   1.65%         2.19 + 9.35       u_sram_high (344.536, 20.280)
u_subcarrier6      VSS   1.95%         2.34 + 11.32      u_sram_low (201.514, 20.280)
u_subcarrier7      VSS   1.81%         2.19 + 10.51      u_sram_high (41.704, 20.280)
top_cells          VSS   1.54%                           FILLER_9_9352 (506.6280, 3.7800)
=================  ====  ============  ================  =================================

The worst point of every copy is at one of its symbol SRAMs, on the die's
north and south edges, where the top's part is 8.6 to 12.9 mV and the
partition's own 1.8 to 2.3 mV. The first pass summed 5.94% on VDD at
``u_subcarrier0`` and 5.18% on VSS at ``u_subcarrier7`` at these places
(``ir_first_pass.rst``, which gave only the worst figure of each rail).

Steady load
-----------

The steady workload window (cycles 600 to 1,100, from ``make idle-power``
on the same databases) with the SRAMs at exactly 3 and 4 mW, at 1.25
times, 537.4 mA applied and drawn within 0.001%::

    ir_sum: steady worst 1.20% against 3.0%
    ir_sum: steady PASS
    ir-sum: PASS, both loads

Every copy reads 1.04% to 1.20% on VDD and 0.97% to 1.15% on VSS, and the
top's cells 1.12% and 0.99%. With the SRAMs at their specified power the
worst points move from the SRAMs to clock buffers and load cells of the
partitions (``clkbuf_leaf_30_u_symbol_delay.clk``, ``clkload10``).

Current per bump
----------------

The solver gives a current for each source point, and a bump feeds 14 or
21 of them (seven on each of the two or three M9 straps under it), so no
single figure said what a bump carries. ``make ir-sum`` now adds them up
by bump (IR scripts of deb2f38). The points stage lays out the bump array
with ``flow/scripts/top_bumps.tcl``, the script that writes the sign-off's
sources, on the top database, and every source point must lie in exactly
one 16 um footprint of its own rail. Bumps are named by row j
(y = 28.56 + 50j um) and column k (x = 20.03 + 50k um), so ``r0c1`` is row
0, column 1.

We ran it in ``build/ir_bumps`` on the same routed databases (build/p3).
The partition's power came from a new sign-off run of an equivalent
partition database whose instances equal build/p3's one for one, the top's
from the top's second-pass sign-off run, and the steady tables from ``make
idle-power`` in build/power. All were copied first. The drop figures equal
those above to the last digit, and both loads pass::

    ir_sum: signoff VDD largest bump current 43.26 mA, bump r0c10 at (520.026, 28.560) over u_subcarrier4, 1.55 times the mean of 27.95 mA over 24 bumps, smallest 18.92 mA (r1c9)
    ir_sum: signoff VSS largest bump current 45.98 mA, bump r0c1 at (70.026, 28.560) over u_subcarrier7, 1.64 times the mean of 27.95 mA over 24 bumps, smallest 15.45 mA (r2c9)
    ir_sum: steady VDD largest bump current 29.81 mA, bump r0c10 at (520.026, 28.560) over u_subcarrier4, 1.33 times the mean of 22.39 mA over 24 bumps, smallest 14.27 mA (r2c0)
    ir_sum: steady VSS largest bump current 31.25 mA, bump r3c10 at (520.026, 178.560) over u_subcarrier3, 1.40 times the mean of 22.39 mA over 24 bumps, smallest 13.06 mA (r1c0)
    ir-sum: PASS, both loads

=============  ====  =================================  =====  ========  ===========  ==============
Load           Rail  Largest bump (centre, um)          mA     To mean   Mean (mA)    Range (mA)
=============  ====  =================================  =====  ========  ===========  ==============
sign-off       VDD   r0c10 (520.03, 28.56)              43.26  1.55      27.95        18.92 to 43.26
sign-off       VSS   r0c1 (70.03, 28.56)                45.98  1.64      27.95        15.45 to 45.98
steady         VDD   r0c10 (520.03, 28.56)              29.81  1.33      22.39        14.27 to 29.81
steady         VSS   r3c10 (520.03, 178.56)             31.25  1.40      22.39        13.06 to 31.25
=============  ====  =================================  =====  ========  ===========  ==============

At the sign-off load the four heaviest bumps of each rail all lie in the
outer rows (j = 0 and 3), in columns 1, 4, 7 and 10, next to the symbol
SRAMs. They carry 41.92 to 43.26 mA on VDD and 44.43 to 45.98 mA on VSS,
and every partition copy has one of these eight over it. The next bump
carries 31.88 mA. The point figure that the sum gave before (8.59 mA at
one VSS point) was about a fifth of a bump's current.

A copy of the top's sign-off configuration with one VSS point moved from
(77.026, 21.703) to (77.026, 45.000), outside every footprint, stopped the
sum in its points stage, and so did a copy with that point moved into the
VDD bump ``r0c0``::

    ir-sum: stage points failed, see build/ir_bumps/bad/run/points.log
    Error: ir_sum_points.tcl, 112 ir_sum_points: the VSS source (77.026, 45.000) lies in 0 bump footprints
    Error: ir_sum_points.tcl, 112 ir_sum_points: the VSS source (26.026, 30.000) lies in VDD bump r0c0

The sum stage's own check, that every point with a current has a bump,
failed on a point table with one row moved the same way.

Not checked or weak
-------------------

- The bump currents rest on the same estimated power as the drops. No
  rating of a bump or of the package is given, so nothing compares them
  against one.
- The points stage repeats the rows, columns and checkerboard of
  ``top_bumps.tcl``'s own loop. A change of layout there that it does not
  follow shows up as points outside their footprints, not as wrong
  currents.
- The top's sign-off DRC fails M4.W.3 at the partitions' SRAM straps
  (``top_second_pass.rst``), so this grid is not final.
