IR drop, first full pass (before the hot-spot fix)
==================================================

Static drop of the routed partition and top at the workload power from the
sign-off runs (45.09 mW a partition, 18.06 mW of top cells at 1.25 times,
SRAMs at their specified 3 and 4 mW), at 0.70 V. All figures are estimates,
since the SRAM power is the specification's and not simulated.

.. image:: pictures/ir_sum_VDD_before.png

Each level alone
----------------

The sign-off command's ``ir`` check at the workload power::

    partition  fail drop/VDD: 0.90686 % (at most 0.6), 6.35 mV at clkload10 (64.584, 75.87)
    partition  fail drop/VSS: 0.70943 % (at most 0.6), 4.97 mV at u_symbol_delay.u_sram_low/u_macro (40.09, 73.296)
    top        fail drop/VDD: 3.5204 % (at most 1.8), 24.6 mV at u_subcarrier5 (383.556, 51.099)
    top        fail drop/VSS: 3.7219 % (at most 1.8), 26.1 mV at u_subcarrier0 (80.724, 155.661)

The partition check feeds the whole M6 straps. The top's feeds the 60
source points of each rail's bumps.

Summed per instance
-------------------

``make ir-sum`` feeds each partition copy only at its own M6 to M7
crossings, takes the current through each crossing into the top's analysis,
and adds the two drops location by location at 1.25 times the workload::

    ir_sum: VDD u_subcarrier0  worst  5.94%  41.58 mV (partition 13.19 + top 28.38) FAIL at u_symbol_delay.u_sram_low/u_macro
    ir_sum: VSS u_subcarrier7  worst  5.18%  36.26 mV (partition  9.05 + top 27.21) FAIL at u_symbol_delay.u_sram_low/u_macro
    ir_sum: VDD top_cells      worst  3.46%  24.21 mV
    ir_sum: workload 669.948 mA at 1.25 x (8 partitions at 56.363 mW, top cells 18.057 mW, 0.70 V)
    ir_sum: VDD current applied 669.942 mA -0.001% of the workload pass

Every copy is over the 3% limit on both rails (3.5% to 5.9%). The worst
points are at the symbol SRAMs of each copy, on the die's north and south
edges, where the partition's own drop (up to 13.4 mV fed at the crossings
alone) meets the top's largest drop at the crossings (up to 28 mV).

Causes and next steps
---------------------

The partition draws 45 mW against the 30 mW of the plan, so the top grid
carries 1.5 times the planned current. The partition is fed only every
10.8 um, where a top M7 strap crosses its M6 pin, and its SRAM supply
reaches M6 through one M5 macro strap every 2.16 um. The next pass adds M7
straps over the partitions, denser M5 in the partition at the SRAM edges,
and checks the bump rows at the die's north and south edges, where the map
is worst. None of that was tried here.
