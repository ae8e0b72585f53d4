Why builds of one commit differ
===============================

One commit has given two routed partitions: setup +5.50 ps and hold
+8.00 ps (views' slow mean latency 219.15 ps) in the first release run
(``runs/release_1_0.rst``) and in the clean-checkout run of 56092a1 on
another machine (``runs/clean_checkout_56092a1.rst``), and +3.07 and
+5.53 ps (219.06 ps) in the clean-checkout run of b71b539, the second
release run, the third run and the release 1.1 run, all on this build
machine. This record finds the first stage whose output differs, and what
can be pinned.

Stage outputs of the run of 56092a1 against release 1.1's
-----------------------------------------------------------

The md5 sums handed over with the run of 56092a1 against release 1.1's
build (/var/cache/xpmc/rel5 on the build machine), partition::

    1_2_yosys.v        same
    2_floorplan.odb    differs
    3_3_place_gp.odb   differs
    3_place.odb        differs
    4_cts.odb          differs
    5_1_grt.odb        differs
    route.guide        same     (11.9 MB, the global route's guides)
    5_2_route.odb      differs
    6_final.odb        differs
    6_final.v          differs
    6_final.def        differs

and the views: the LEF is the same, the three Liberty views, the netlist
and the mean latencies differ. Top: ``1_2_yosys.v`` is the same, every
database after it differs.

The databases' md5 sums do not show where the design starts to differ:

* Between builds on this machine, a database can differ in its bytes and
  not in its design. The partition's ``2_1_floorplan.odb`` written again
  from release 1.1's synthesis in another folder with an empty HOME
  (/var/cache/xpmc/det_a) differs from release 1.1's in 48 bytes at two
  places of a 23 MB file; ``write_def`` of the two gives the same file.
  The global-route databases of the clean-checkout run of b71b539 (its
  build kept as /var/cache/xpmc/rel1_build) and of release 1.1 differ in
  md5 and give one DEF (md5 0edbb277...), and so do their detailed-route
  databases (DEF md5 183addc7...).
* ``route.guide``, which the global-route step writes after its repairs, is
  the same text in the run of 56092a1 and in release 1.1. Placement, tree,
  repairs and global route were therefore the same design on both
  machines, and the first stage that can differ is the detailed route or a
  later one. ``6_final.v`` differs, so the routed netlist (fill and tie
  cells included) is not the same.

So the first differing stage of the run of 56092a1 is the partition's
detailed route or a stage after it. Its stage databases were not handed
over, so which of these it is was not found.

Two builds of one commit on this machine
----------------------------------------

The partition's detailed route was run again from release 1.1's global-route
database (``do-5_2_route``, 8 threads) in another folder
(/var/cache/xpmc/det_a), with an empty HOME, while two other OpenROAD
sessions ran beside it (a load of about 16 threads on 15 cores), on
25 December 2026 from 23:02 to 23:46 UTC. Its violation counts per
iteration (16701, 3123, 2482, 142, 2, 0) and total wire length
(191,926 um) are release 1.1's, and its ``5_2_route.odb`` is release 1.1's
to the byte (md5 b3ed6cca...).

Across the builds kept on this machine, the partition is one design at
every stage compared: the third run's stage databases are release 1.1's to
the byte, the clean-checkout run of b71b539 gives release 1.1's DEF at the
global and detailed route (its synthesis netlist differs only in the source
paths of attributes), and so does this repeat.

What differs, then
------------------

* Thread counts are pinned at every step: ORFS stages at 8 threads
  (``SUBCARRIER_THREADS``, ``TOP_THREADS``), the views and checks at
  their own counts, the ECO at ``ECO_THREADS`` and its route by
  ``set_thread_count``; every OpenROAD session of the own scripts is given
  ``-threads``. Nothing reads the machine's core count.
* Folder, HOME and machine load did not change this machine's detailed
  route (above).
* The other machine ran the partition's flow in 47 minutes against 76 here;
  the run of 56092a1 gives no more about that machine. Both outcomes came
  from one commit, and only machines differed between the runs that gave
  +5.50 and those that gave +3.07 ps, where it is known: the first release
  run's build folder was not kept, and whether it ran on the same hardware
  as the later runs is not known.

This build machine: 15 cores of an AMD EPYC (one socket, 8 MiB L3), Linux
6.18.44, OpenROAD 26Q2 with the system's libm and libgomp. The detailed
router's result therefore depends on the machine that runs it, with the
same binary, inputs and thread count. That can't be pinned from the
project: the flow has to close from either partition (the README says so,
and ``doc/specification.rst``, section "Stage targets", sets the margins).

Pinned
------

The Makefile now exports ``LC_ALL=C``, ``TZ=UTC``, ``PYTHONNOUSERSITE=1``
and ``KLAYOUT_HOME`` under build/, so that no step reads the user's locale,
time zone, Python packages or KLayout settings. None of these was found to
change a result; they are pinned because they could.
