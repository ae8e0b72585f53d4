ECO stage on the routed top
===========================

The ECO stage repairs hold in both modes, slew and clock-pin slew on a routed
database, routes the changed nets and writes the final database and GDS as
the ORFS variant ``eco``. ``make top-eco`` and ``make subcarrier-eco`` run it
on the build named by ``TOP_BUILD`` or ``SUBCARRIER_BUILD`` (``mk/eco.mk``,
``flow/scripts/eco.tcl``).

How a run goes
--------------

Each step is an OpenROAD session of its own:

#. A check of the routed input in each mode (``before_func``,
   ``before_shift``). The first extracts the database with the platform's
   rules, one set for every corner as sign-off does, and the second reads
   that SPEF. Each reports setup and hold at the slow and fast corners, the
   endpoints under the hold margin, slew and capacitance violations against
   a 320 ps limit on the design, and clock-pin slew at the typical corner.
   It also lists its endpoints under the hold margin with their slack.
#. One repair session in ``func``. Every endpoint that the ``shift`` check
   listed gets delay cells (``HB1xp67``) in front of it until the ``func``
   path is slower by what ``shift`` missed, since both modes share the data
   path. Then ``repair_design`` fixes slew, clock pins over 57 ps get a
   stronger driver or a ``BUFx4`` at the centre of their slow pins, setup is
   repaired to 10 ps without pin swaps or buffer removal, and hold is
   repaired to the 5 ps margin with setup kept above 5 ps. Only new and
   resized cells are legalized, the rest stay LOCKED. The nets at those cells
   lose their wires and are routed globally in the same session.
#. A detailed route of those nets only. Every other net loses its guides,
   so the router leaves its wires alone. If the router stops on DRT-1231,
   the session adds the named pin's net to a blocked list and stops, and
   make runs the route again with that net's wires gone too (up to four
   tries). A blocked net keeps its guides from the first global route.
#. The ORFS final report and GDS merge in the ``eco`` variant.
#. A check of the final database in each mode (``after_func``,
   ``after_shift``) that fails the target on setup under 5 ps at either
   corner, on any hold endpoint under 0, on any slew or capacitance
   violation and on any clock pin over 60 ps at the typical corner.

The route session fails on any routing violation or unrouted net left. The
verdict of the final check was seen to fail on the unrepaired top (a
``func`` check with the verdict on, ``eco_verdict_test.log``)::

    ECO FAIL verdict_test: func setup at WC is -0.9 ps, under the 5 ps margin
    ECO FAIL verdict_test: func has 1 endpoints under 0 ps of hold
    ECO FAIL verdict_test: func has 151 slew and 0 capacitance violations
    ECO FAIL verdict_test: func has 20 clock pins over 60 ps at TC

Run on the top's second pass
----------------------------

The run used a copy of the top's second pass (top flow b6627d7 on the
partition views of its second pass) in ``build/eco_top/xpmc_top``, with the
partition's LEF, views and GDS from that same pass, the scripts of commit
3929971, 4 threads. The check before the repair agrees with the sign-off run
of the same database to a tenth of a picosecond except shift hold (-7.3
against -7.4 ps)::

    ECO before_func func WC setup -0.9 ps, hold 25.7 ps
    ECO before_func func BC setup 205.6 ps, hold -0.7 ps
    ECO before_func func clock pins over 60 ps at TC: 20 of 2188, worst 158.9 ps
    ECO before_shift shift BC setup 6456.4 ps, hold -7.3 ps
    ECO before_shift shift endpoints under the 5 ps hold margin: 71, under 0: 17

The 151 slew violations that the check counts, against 15 pins in sign-off,
include the partition input pins on the same nets, because the 320 ps limit
now stands on the whole design.

The repair session gave::

    ECO repair delay cells at u_subcarrier5/err_in_valid: 1, 13.0 ps for 12.32 ps
    [INFO RSZ-0034] Found 324 slew violations.
    [INFO RSZ-0038] Inserted 131 buffers in 313 nets.
    ECO repair clock driver wire7112 BUFx16f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL
    ECO repair clock buffer eco_clock_buffer_1 at (271.986, 101.73) for 9 pins behind wire7112/Y
    [INFO RSZ-0094] Found 8 endpoints with setup violations.
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 31 hold buffers.
    ECO repair func after repair: 0 endpoints under 0 ps of hold, WC setup 10.4 ps, 0 clock pins over 60 ps at TC
    ECO repair changed cells: 275
    ECO repair nets to reroute: 488

Each of the 71 ``shift`` endpoints took one delay cell. The eight setup
misses came from the ``err_in`` paths behind the new delay cells and the
slew buffers, and were repaired by resizing. The clock pins' four wire
buffers went up one or two sizes and five buffers went in next to the slow
flops.

The detailed route of the 488 nets got past pin access (3 min 12 s) without
DRT-1231 and then went as follows, with a peak of 11.4 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 0
     - 6,268
     - 45 min
   * - 1
     - 325
     - 44 min
   * - 2
     - 227
     - 9 min 40 s
   * - 3
     - 171 (M1 spacing 43, M2 spacing 114, shorts 14)
     - 8 min

The router walks the whole die in the first two iterations however few
nets it has, so this route costs about as much as the flow's full route of
the top (61 min on 7 threads). The 43 M1 spacing markers did not change from
iteration 2 to 3. M1 carries no routing here, so they sit at cell pins,
probably between a rerouted net's via and a neighbour whose wires are held.

Before and after
----------------

The "before" figures are the sign-off run of the second pass. The "after"
column holds the repair session's own timing on placement estimates for the
changed nets. Figures after the route do not exist yet.

.. list-table::
   :header-rows: 1

   * - Miss
     - Before (sign-off)
     - After repair (own timing, not routed)
   * - Setup, func, slow corner
     - -0.86 ps, 1 endpoint
     - +10.4 ps
   * - Hold, func, fast corner
     - -0.72 ps, 1 endpoint
     - 0 endpoints under 0
   * - Hold, shift, fast corner
     - -7.4 ps, 17 endpoints
     - 71 endpoints given a delay cell, not timed in shift
   * - Slew over 320 ps, slow corner
     - 15 pins, worst 473 ps
     - 131 buffers, not counted again
   * - Clock pins over 60 ps, typical corner
     - 20, worst 158.9 ps
     - 0

Earlier tries
-------------

The ECO was first developed on a copy of the partition's second pass. Those
tries never finished. With an extraction in the repair session the router
counted 450,000 violations (a 20 x 20 um window had 46 markers as read and
38,849 after ``extract_parasitics``), so the repair session reads the
check's SPEF and extracts nothing. A ``repair_design`` with the routed
parasitics source stopped on RSZ-0074, so the changed nets take placement
estimates. The detailed route then stopped with DRT-1231 on the scan enable
pin of an untouched flop, and a second incremental global route in the same
session left that net without guides.

On the top, three more ways failed before this run:

- Both modes in one session. OpenSTA crashed in its arrival search after
  the clocks were deleted and the second mode's SDC was read, and it can
  neither unset nor replace a port delay set against a reference pin, which
  the sign-off SDCs use. Each session now times one mode.
- A global route in the route session. The incremental global router only
  takes nets that changed in its own session, so 236 of the 481 nets came
  out without guides. The global route moved into the repair session.
- Setup repair removed three buffers, whose nets the reroute does not
  collect. Setup repair now runs with ``-skip_pin_swap`` and
  ``-skip_buffer_removal``, and the repair session stops if any cell is gone.

Open and unchecked
------------------

- The route of this run was still in iteration 4 with 171 violations when
  this record was written. Whether it reaches zero, and the report, GDS and final checks after it, are not known.
- No sign-off run has read the ECO's result yet.
- The ``shift`` hold repair rests on the ``func`` timing of the same paths.
  Only the final ``shift`` check shows whether each endpoint reached the
  margin.
- The route costs about an hour on 4 threads. If it keeps failing, the
  fallback is to destroy every signal wire, keep the guides of the first
  global route plus those of the changed nets, and route in full.
- ``make subcarrier-eco`` has not run with these scripts.
