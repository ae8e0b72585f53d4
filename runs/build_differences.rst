Why builds of one commit differ
===============================

One commit has given three routed partitions (the third below): setup +5.50 ps and hold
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

So the run of 56092a1 placed and routed the partition globally to the same
guides as release 1.1 and ended with another routed netlist. Its stage
databases were not handed over, so its first differing stage was not
found; r12a (below) shows that matching guides can come with a global-route
database that differs, so it may be the global route or the detailed
route.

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

A third partition from the same machine
---------------------------------------

The first clean-checkout run towards release 1.2 (6129564, in
/var/cache/xpmc/r12a, with an empty HOME, started 23:48 UTC on
25 December 2026; its record follows when it ends) gave a third partition on
this machine: setup +4.41 ps, hold +6.50 ps, views' slow mean latency
219.24 ps, SIGNOFF PASS. Its ``route.guide`` is release 1.1's again, but
its stage databases are not:

* Its tree database (``4_cts.odb``) gives release 1.1's DEF to the byte
  (md5 4cb19e54...), and its bytes differ.
* Its global-route database differs in the DEF: in the power nets, the
  order of a few end-cap cells' connections (three lines of VDD and VSS).
* Its detailed route and routed netlist differ from release 1.1's.

The global-route step run again from r12a's tree database in a third
folder (/var/cache/xpmc/det_b) with this session's own environment
(HOME=/root, as release 1.1 ran) gave r12a's global route to the DEF, not
release 1.1's. So the difference is carried in the tree database, in what
its DEF does not show.

Where that comes from: the partition's first floorplan step
(``do-2_1_floorplan``, 30 s) from one synthesis netlist, run again in one
folder with only the environment changed::

    HOME=/root, /abcd, /aa or /nonexistent (3 to 12 characters)   20ebb34a  (release 1.1's)
    HOME=/tmp/tmp.XXXXXXXXXX or longer, or HOME unset             3ba2fdde  (r12a's)
    TMPDIR=/tmp/averylongtmpdirname_for_test                      38ff040b
    USER and LOGNAME of 27 characters                             445a8176
    SHELL=/bin/averylongshellname                                 75233543
    DISPLAY=:0                                                    d593adb7
    TERM, LC_ALL=C or OLDPWD changed                              3ba2fdde
    LANG=en_US.UTF-8, a longer PATH, or a variable FOO of 200 characters   20ebb34a

The 48 bytes that differ between 20ebb34a and 3ba2fdde lie in 18 places of
the 23 MB database; the DEF of the two is the same. OpenROAD therefore
writes into its databases bytes that follow its memory layout, which the
environment's strings move, and a later step reads them: the global route
above. Nothing found shows which field they are.

What differs, then
------------------

* Thread counts are pinned at every step: ORFS stages at 8 threads
  (``SUBCARRIER_THREADS``, ``TOP_THREADS``), the views and checks at
  their own counts, the ECO at ``ECO_THREADS`` and its route by
  ``set_thread_count``; every OpenROAD session of the own scripts is given
  ``-threads``. Nothing reads the machine's core count.
* Folder, HOME and machine load did not change this machine's detailed
  route from one global-route database (above); the environment did change
  the databases before it, and through them the global route.
* The other machine ran the partition's flow in 47 minutes against 76 here
  and gave +5.50 ps, as did the first release run here; r12a gave +4.41 ps
  with an empty HOME here. Which environment the first release run had is
  not recorded, and whether the other machine's difference is its
  environment, its folder or the machine itself was not found.

This build machine: 15 cores of an AMD EPYC (one socket, 8 MiB L3), Linux
6.18.44, OpenROAD 26Q2 with the system's libm and libgomp.

Pinned
------

Every ORFS step and every session that runs through ORFS (views, checks,
ECO) now starts from a fixed environment (``XPMC_FLOW_ENV`` in the
Makefile: ``env -i`` with a fixed PATH, HOME, USER, LOGNAME, SHELL, TMPDIR,
locale and time zone, and FLOW_HOME, PDK_ROOT and PYTHON_EXE passed on);
what a step needs goes on its command line. The floorplan step above then
gave the same database (3ba2fdde) from three outer environments (HOME=/root;
HOME, SHELL, TERM and USER changed; DISPLAY and TMPDIR changed).

Not pinned: the path of the clone. The same step in a copy of the clone
with a 37-character longer folder name gave 445a8176, and in a copy at
/tmp/x/d gave 20ebb34a. The folder's path is on the steps' command lines
and in their environment, and no fixed path serves every checkout. So two
builds of one commit repeat to the byte only from folders whose paths make
the same bytes (runs in /var/cache/xpmc/rel1, rel4 and rel5, paths of one
length, did); other folders can give another partition, and the flow has
to close from each (``doc/specification.rst``, "Stage targets").

After the pin
-------------

The clean-checkout run of 1520ab6 (r13b, /var/cache/xpmc/r13b, empty HOME,
26 December 05:18 to 06:38 UTC for the partition) made the partition of
r12a (6129564, /var/cache/xpmc/r12a, before the pin) to the byte: the two
``6_final.def`` files have the same SHA-1 (d63ef2825413...). The two paths
have the same length. Between them lie the pinned environment (6926d2d) and
changes to the top's flow and the ECO only. So this partition is the one
that a clone at a path of this length gives here; the run was stopped in
the top's placement to start a run of a later commit (README).
