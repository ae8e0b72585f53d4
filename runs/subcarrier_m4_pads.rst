M4 pads of the partition's SRAM grid
====================================

The top's second-pass sign-off failed DRC on one rule inside the
partitions::

    rule/M4.W.3  1459 of 'M4 vertical width may not be an even integer multiple
                 of its minimum width' at (495.74, 6.46) in xpmc_top, ...

The markers sit in pairs 0.216 um apart over the symbol SRAMs. The
second-pass grid (7e72723) crosses the SRAMs' M4 supply stripes with M5
straps 0.216 um wide, and pdngen gives each crossing a via
``via4_5_216_96_2_1_250_58`` whose M4 pad matches the stripe: 0.216 x
0.096 um, with two bar cuts. The SRAM cells are empty in the GDS, so the pad
stands alone there, and 96 nm is an even multiple of the 24 nm minimum width.
The first-pass grid had no M4-M5 via over the SRAMs at all. Nineteen vias
``VIA45_1_3_58_58`` of the core grid carried the same 96 nm pad. The
partition's own sign-off ran the deck on 36 of its 135 windows, found no
marker there and passed.

Fix
---

``flow/scripts/m4_via_pads.tcl`` rewrites every supply via whose M4 pad is
48, 96, ... 480 nm tall with a pad 24 nm lower at the top, 72 nm, still inside
the stripe and on the 24 nm grid. The cuts that the new pad encloses by at
least 11 nm at top and bottom stay, and where none does, one cut of the old
cut's length goes in the middle. For the SRAM vias that is one 0.216 x 0.024
um bar cut in place of two.

.. list-table::
   :header-rows: 1

   * - Via
     - M4 pad (nm)
     - V4 cuts (nm)
     - Count
   * - ``via4_5_216_96_2_1_250_58``
     - 216 x 96
     - two 216 x 24
     - 1,123
   * - ``via4_5_216_96_2_1_250_58_m4pad``
     - 216 x 72
     - one 216 x 24
     - 1,123
   * - ``VIA45_1_3_58_58``
     - 212 x 96
     - three 24 x 24
     - 19
   * - ``VIA45_1_3_58_58_m4pad``
     - 212 x 72
     - three 24 x 24
     - 19

The flow applies it after pdngen (``POST_PDN_TCL = flow/scripts/post_pdn.tcl``,
both levels), and the floorplan check fails on any such pad. On the second
pass's placed partition the check reads::

    FLOORPLAN FAIL: 1142 supply vias have an M4 pad of an even multiple of 24 nm (rule M4.W.3)

and a partition floorplan rerun with the hook gives::

    [INFO FLW-0961] M4 via pads: 1142 supply vias rewritten with 72 nm pads (2 via definitions)
    [INFO FLW-0962] M4 via pads: 0 supply vias with an M4 pad of an even multiple of 24 nm

The routed second-pass partition was not placed and routed again. ``make
subcarrier-m4-pads`` rewrites the pads in its ``6_1_fill.odb`` (the old one is
kept beside it), and the flow's final report and GDS merge then run again.
No signal wire or cell moves, and the three timing views written from the
result are byte for byte the same as the second pass's. The build is
``build/p4/xpmc_subcarrier`` (commit d4207df).

Check with the kit's deck
-------------------------

The kit's KLayout deck, cut down to its V3, M4, M5 and V4 sections (a
run-time copy outside the repository), ran on the whole partition GDS
before and after, not on sampled windows:

.. list-table::
   :header-rows: 1

   * - Rule
     - Second pass
     - With 72 nm pads
   * - M4.W.3
     - 4
     - 0
   * - M4.S.3, M4.S.4, M4.S.5
     - 69, 39, 1,298
     - 69, 39, 1,298
   * - M5.S.5
     - 38
     - 38
   * - V4.M5.AUX.2
     - 5
     - 5

The deck runs hierarchically, so it counts a via cell's marker once. The
other rules are among those that the sign-off finds in stock blocks too and
does not judge. 
Sign-off of the result
----------------------

``signoff run signoff/xpmc_subcarrier.toml -j 4 --record`` on
``build/p4/xpmc_subcarrier`` at d4207df (34 minutes)::

    PASS  drc ... note the deck ran on 36 of the die's 135 windows
    drop/VDD 0.33271 % (at most 0.6), 2.33 mV at clkbuf_2_3_0_rotation_clk (108.108, 39.69)
    drop/VSS 0.26843 % (at most 0.6), 1.88 mV at u_symbol_delay.u_sram_low/u_macro (40.09, 73.296)
    SIGNOFF PASS xpmc_subcarrier: 28 passed

Every figure that the run records in ``runs/signoff.csv`` equals the second
pass's (setup +19.8 ps, hold +7.1 ps, 45.148 mW), so the file did not change.
VSS drop rose from 0.25% to 0.27% at the low symbol SRAM with one V4 cut in
place of two, and VDD stayed at 0.33%.

Open
----

The deck ran on a sample of the windows in the sign-off, so the full-GDS run
above is the only whole-layout check of these rules. The top's run on this
partition is in the third-pass record.
