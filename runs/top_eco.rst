Top ECO on the fourth pass: port register clocks, hold and the M6 short
========================================================================

The fourth pass's top (flow 5c2d4a3, ``runs/top_fourth_pass.rst``) failed
sign-off on three checks: ``clocks`` (port registers up to 63.4 ps from the
mean, slow corner), ``slack`` (setup -16.6 ps at one endpoint, hold -11.2 ps
at 15) and ``routing`` (one M6 short of ``net935`` with ``u_subcarrier5``'s
obstruction). This record covers ``make top-eco``, a scripted stage on that
routed database (``mk/eco.mk``), which fixes them at their causes without
a new route of the top.

Causes, from the sign-off's SPEF
--------------------------------

A trial session (``make top-clock-trial``, ``flow/scripts/clock_edit_trial.tcl``)
reads the routed top with the sign-off's own SPEF, one corner a session,
and prints the port registers' clock arrivals against the mean over the
top's 2,188 registers (each clock pin's early and late arrival averaged,
partitions and clock gates left out, as ``port_skew`` measures them)::

    slow:    mean 693.1 ps; 71 port registers from -61.3 to +63.6 ps, 3 over 50
    fast:    mean 441.5 ps; 71 port registers from -49.7 to +49.8 ps, 0 over 50
    typical: mean 532.7 ps; 71 port registers from -54.6 to +54.7 ps, 6 over 50

Clock paths of the outliers (slow corner):

- ``u_reset_sync.stage1_n`` and ``stage2_n`` (+63.6 ps): their far buffer
  ``clkbuf_far_47209`` at (8.2, 103.4) hangs on a 180 um wire from
  ``clkbuf_1_0_1_core_clk_regs`` at (186.6, 103.7); 617.9 ps at that buffer's
  output, 756.5 ps at the far buffer's.
- ``partition_rst_n[0]`` and ``[7]`` (-61 ps): their far buffers hang on
  ``clkbuf_1_0_0_core_clk_regs``, one level above the tree's leaves (564.2
  ps), 632 ps at the register.
- The configuration registers behind the clock gates ``_21169_``,
  ``_21175_`` and its clone ``clone_1__21175_`` stood 45 to 50 ps early at
  every corner; at the typical corner four of them were the other over-limit
  registers.

The tree near the west edge, where the reset synchroniser sits, is almost
all gated: the nearest net of the free-running tree is ``delaynet_29_clk``
(559.6 ps, 43 um east), which also clocks ``_21169_``. A first trial moved
the synchroniser onto ``clknet_port_47222`` (650 ps, 4 um away); its trace
showed that net to be behind ``clone_1__21175_``, a clock gate, and the
edit was dropped. A buffer in front of ``clkbuf_far_27207`` (four
configuration registers at -45.9 ps) put the registers under
``clknet_1_0_1_core_clk_regs`` about 20 ps later in the trial, since that
trunk net would be estimated and routed again; it was dropped too.

The edits
---------

``flow/xpmc_top/eco_clock_edits.txt`` (read by ``flow/scripts/clock_edits.tcl``):

- both synchroniser stages move to ``delaynet_29_clk`` behind five
  ``BUFx2_ASAP7_75t_R`` of their own, placed beside them;
  ``clkbuf_far_47209`` keeps its input and is left with no load, so the
  tree above it does not change;
- one ``BUFx2_ASAP7_75t_R`` in front of each of the two early
  ``partition_rst_n`` copies and in front of the clock pins of the three
  clock gates;
- ``net935`` is routed again.

The trial of these edits (placement estimates on the changed nets, the
sign-off's SPEF elsewhere)::

    slow:    mean 694.1 ps; 71 port registers from -45.9 to +35.0 ps, 0 over 50
    fast:    mean 442.0 ps; 71 port registers from -45.1 to +18.7 ps, 0 over 50
    typical: mean 533.3 ps; 71 port registers from -46.2 to +23.8 ps, 0 over 50

The reset synchroniser then sits 0.1 ps from the mean at the slow corner.
The four configuration registers on ``clkbuf_far_27207`` (-45.9, -45.1,
-46.2 ps) are the nearest to the limit, with 4 to 5 ps to spare.

The route of the changed nets alone
-----------------------------------

Every earlier ECO route on the top ran the detailed router over the whole
die: in a fresh session it rips up and routes every net that has wires in
its first iteration (``runs/eco.rst``: 45 minutes and 6,268 violations for
488 nets), and ``make top-reroute`` of the one shorted net was still in its
first pass after 17 minutes. ``flow/scripts/eco_route.py`` instead detaches
the wires of every net that the ECO did not change, gives the nets whose
pins lie within 4 um of the changed nets' guides special copies of their
shapes, which the router takes as fixed, routes the changed nets, removes
the copies and attaches each wire to its net again; it fails if any held
wire changed, if a violation is left, or if a net outside the ECO has no
wires. On ``net935`` alone, on the fourth pass's filled database:

- with the global router's guides, the router kept the same M6 short for 64
  iterations (11 minutes) and the script failed on it;
- with the guides of ``flow/xpmc_top/eco_guides.txt``, which keep the
  climb one gcell column west of the partition's edge and reach the M4 pin
  from the west, it routed clean in its fourth iteration (3.5 minutes in
  all, 2 minutes of them pin access).

Two attempts at holding the other nets failed first: marking them special
made the router crash while it wrote access points back (signal 11 in
``updateDbAccessPoints``), and with ``-no_pin_access`` the router rewrote
every special net's wires.

The repair session found one net whose wires the incremental global route
had taken off although no repaired cell was on it (``_01036_``); the first
full run of the stage failed at fill on it ("Net _01036_ is not routed").
The repair session now adds every signal net left without wires to the
route, and the route script fails on such a net that is not in its list
(seen on the first run's routed database).

First ECO and its sign-off
--------------------------

``make top-eco ECO_THREADS=4`` at 4f890c0 (with the fix above), on the
fourth pass's routed top, 55 minutes in all: checks of the input in both
modes, the repair session (5 minutes: the clock edits, 35 delay cells for
hold endpoints of the other mode, ``repair_design``, hold repair; 105
changed cells, 197 nets to route), the route of those nets (20 minutes, 13
violations after the first iteration and none after the second), fill, the
flow's final report and GDS, and checks of the result::

    ECO after_func func WC setup 9.2 ps, hold 27.2 ps
    ECO after_func func BC setup 198.2 ps, hold 1.4 ps
    ECO after_func func endpoints under the 5 ps hold margin: 15, under 0: 0
    ECO after_func func max slew violations: 3, max capacitance violations: 0
    ECO FAIL after_func: func has 3 slew and 0 capacitance violations

The three slew misses are output ports (``sym_out_data[533]``, ``[645]``,
``[657]``, 321 to 339 ps against the stage's own 320 ps) behind
``BUFx2`` output buffers, which ``repair_design`` leaves alone; the input
had five such ports up to 355 ps, which the sign-off's ``electrical`` check
does not count.

``signoff run signoff/xpmc_top.toml -D top=.../eco -j 7 --record`` on this
result (stopped once its verdicts below were in, during ``drc``)::

    FAIL  slack    30 of 32 items passed
        fail pending/setup/func/SS: nothing fails under the pending row: remove the row
        fail pending/hold/*/FF: nothing fails under the pending row: remove the row
    FAIL  clocks   10 of 11 items passed
        fail pending/port_skew/func/*/clk: nothing fails under the pending row: remove the row
    FAIL  lvs      6 of 7 items passed
        fail shorts: 89 shorts: scan_in[3] to scan_in[4] to scan_in[5], ...
    FAIL  routing  4 of 26 items passed (1,121 markers)
    PASS  ir, electrical, power, corners, sdc, constrained, exceptions, bench, gatesim, coverage and the rest

The clock edits and the hold repair did what they were for: setup, hold and
the port registers pass, and only their pending rows fail. The route did
not: of the markers that name two nets, 995 are between an ECO net and a
held net, none between two ECO nets. The route script had chosen the held
wires to copy by the box of their pins, and the wires of port nets, whose
pins lie at the die edge and at the partitions, run outside that box, so the
router never saw them. The script now reads every held wire's own shapes
and copies those that come within 4 um of a guide (17,049 nets and 287,101
shapes instead of 15,828 and 273,686), and the repair session gives every
output port over 85% of the slew limit a stronger driver (41 ports).

Second ECO: a corrected route
-----------------------------

The second ECO (variant folder ``eco2``, ``make top-eco ECO_VARIANT=eco2``
with the output-port repair) first routed with the copies still on the held
nets themselves. Its own checks after the route passed (setup +9.2 ps, hold
+0.6 ps, no slew or capacitance violations in either mode), but the
sign-off found 140 LVS shorts, among them ``scan_in[4]`` laid over
``scan_in[3]`` on M2 for 32 um. ``scan_in[4]`` was an ECO net and
``scan_in[3]`` a held net whose copies had been made: the router reads
special wires only on special nets, so it never saw them, and its own
report showed no violation. Marking the held nets special crashed the
router again, in ``dbITerm::setAccessPoint`` while it wrote access points
back. The copies now sit on one new special net of their own, removed after
the route, and the script checks every ECO segment against every held
segment on its layer. On ``scan_in[4]`` alone, on the second ECO's routed
database:

- with no copies (``XPMC_ECO_MARGIN_UM=-1000``) the router reported no
  violation and the own check failed: ``ECO ROUTE short: scan_in[4] on
  scan_in[3], M2 at (0.252, 94.338) - (35.694, 94.356)``;
- with the copies on their own net it routed around them, and the check
  found no segment over a held one.

The route of the second ECO's 283 nets was then run again from its
repaired database (``ECO_START=route``, on 12 threads for the route; the
repair had run on 4). With the held wires now in its way the router
started at 216 violations after its first iteration, 11 after the second
and 10 M2 shorts after the third and fourth; it was still running when
this record was written, so the corrected ECO has no report, GDS or
sign-off yet.

Flat timing
-----------

``make flat-timing`` on the second ECO's first (uncorrected) route passed
the slow corner in both modes and failed the fast corner: hold -6.0 ps at
``source_data[30]``, -1.4 ps at ``[27]`` and -0.7 ps at ``[32]``, paths
from ``u_subcarrier2``'s ``pwr_out_data`` registers into top registers.
The ECO's own check, on the partition's timing view, read +0.6 ps of hold
at its worst endpoint: the flat netlist reads these paths about 6.6 ps
worse, more than the ECO's 5 ps hold margin. A larger margin for endpoints
fed by a partition is the likely fix; it was not run.

Not done
--------

- No sign-off of a corrected ECO; ``signoff/pending`` keeps the
  ``clocks`` row for the clean build's 58.0 ps and notes the ECO's result.
- The clock edits name the fourth pass's cells and nets; a new build needs
  a new trial and new edits.
- ``clkbuf_far_47209`` stays in place with no load after the ECO.

ECO on the clean build of b71b539, edits found by script
--------------------------------------------------------

The edits above name cells of the fourth pass, and the clean-checkout build
of b71b539 (``clean_checkout_b71b539.rst``) has other cells and one miss of
its own: the reset synchroniser 58.0 ps after the mean at the slow corner.
We first looked at the cause on that build. Its synchroniser sits at the west
edge behind ``clkbuf_far_117240``, which hangs on a 180 um wire from a tree
buffer at 614 ps. Timing on global-route parasitics read +59.1 ps against the
sign-off's +58.0, so the global route is a fair judge of this miss; the
tree builder's own balancing works on placement estimates, which had put the
same register well inside.

Attempts that failed:

- Moving the far buffer along its wire, or a repeater half way, read +69 to
  +105 ps on global-route parasitics (``make top-orfs`` trial sessions on the
  b71b539 top); stepping its input one tree level up read +52 ps at 324 ps of
  input slew.
- Placing both synchroniser stages at the centre of the eight
  ``partition_rst_n`` copies (variant ``p5`` of that build, from global
  placement on). The synchroniser then came in at -18 ps, but the tree built
  on the new placement put the configuration decoder's port registers at
  +77 to +79 ps and ``partition_rst_n[0]`` at +98 ps on global-route
  parasitics, worse than before. The run was stopped at detailed routing and
  the change dropped.

``make top-eco`` now finds its own edits (``flow/scripts/port_clock_balance.tcl``,
``ECO_PORT_WINDOW_PS=30`` for the top). In the repair session, on the
input's extracted parasitics, each late group of port registers moves to the
nearby net of its own clock domain (same clock gate or mux above) that needs
the fewest buffers and least wire, behind buffers of its own. Each early group
gets buffers in front of its clock pins, or in front of its clock gate's pin
where nearly all of the gate's registers are early port registers, which also
gives the gate's enable the time. The route rips up, besides the changed nets,
every held net with an M1 or M2 wire over a cell that the ECO placed or
resized. The repair also works against 10 ps more hold uncertainty at the
partition clock pins and an early derate of 0.92 on the partitions, for the
flat-timing difference above.

On the b71b539 top (variant ``eco_t2``; the first try ``eco_t1`` delayed the
configuration registers themselves and left the enable of ``clone_1__21175_``
at +1.6 ps of setup)::

    ECO before_func func WC setup 1.6 ps, hold 28.1 ps
    ECO before_func func port registers -45.4 to +57.2 ps from the mean of 715.7 ps
    ECO repair port clocks: 1 registers from clknet_far_27226 to delaynet_40_clk, 36 um away, behind 5 buffers: +57.2 to -8.1 ps
    ECO repair port clocks: 11 registers of clone_1__21175_ behind 1 buffers: -38.4 to +16.2 ps
    ECO repair port clocks: 13 buffers; port registers now -20.8 to +19.1 ps from the mean of 716.3 ps
    ECO ROUTE 291 ECO cells, 289 more nets with M1 or M2 wires on them
    ECO ROUTE violations: 0, unrouted ECO nets: 0
    ECO after_func func WC setup 15.2 ps, hold -9.7 ps
    ECO after_func func BC setup 215.3 ps, hold -12.6 ps
    ECO after_func func port registers -26.9 to +18.8 ps from the mean of 719.9 ps
    ECO FAIL after_func: func has 1 endpoints under 0 ps of hold
    ECO FAIL after_func: func has 3 slew and 0 capacitance violations

The port registers and setup pass the ECO's own checks (these read the late
arrival of the slow corner; the sign-off reads each corner's mean of early and
late). The route of 855 nets finished clean in its fifth iteration. The same
rip-up on the second ECO's database of the fourth pass, whose route had
stayed at 10 M2 shorts, finished with no violation, no ECO segment on a held
one and every held wire unchanged. Two misses are left:

- hold -12.6 ps at ``u_config_decoder.word[0]/SI``, fed straight from
  ``u_reset_sync.stage2_n``, whose clock the edit moved. The repair session
  timed the new clock nets on placement estimates and saw this path inside
  its margin; routed, the synchroniser's clock came about 19 ps earlier than
  estimated.
- three ``sym_out_data`` ports at 328 to 337 ps of slew against the ECO's
  320 ps.

A sign-off of ``eco_t2`` (``signoff run``, stopped after its ``bench``
check when that session landed) read the same miss in ``slack``, hold
-9.7 ps at the slow and -12.6 ps at the fast corner at
``u_config_decoder.word[0]/SI`` in both modes; it passed ``electrical``,
whose port slew the ECO's own check holds tighter (320 ps on every pin).

Second round on the routed result
---------------------------------

The first try of a second round (``eco_t3``, ``ECO_BASE=eco_t2``) stopped in
its repair session::

    Error: eco.tcl, 627 3 nets to reroute have no global route guides: net1856 {sym_out_data[528]} {sym_in_data[226]}

The ECO route clears the guides of every net that it holds, so that the
router leaves them alone, and wrote the database without them; the next
round's incremental global route then left three resized nets without
guides. ``flow/scripts/eco_route.py`` now saves the held nets' guides and
puts them back after the route. On ``eco_t2`` the guides were copied back
from the flow's database for the test (variant ``eco_t2g``, a script in
``/tmp``, not committed). The first route of that round (``eco_t4``) then
stopped on::

    [ERROR DRT-0222] Pin clkbuf_far_117240/Y is not visited by any guide
    [ERROR DRT-0222] Pin clkbuf_far_27231/Y is not visited by any guide

These far clock buffers drive nothing after the first round's clock edits;
their one-pin nets kept guides and no wire. The route script now leaves
one-pin nets unrouted and without guides. The second round then ran
(``eco_t4``, 6 threads, ``ECO_START=repair`` from the checks of ``eco_t2``)::

    ECO repair port clocks: mean 719.9 ps over 2188 registers, 0 of 72 port registers late and 0 early by over 30 ps
    ECO repair delay cells at u_config_decoder.word[0]$_SDFF_PN0_/SI: 2, 26.1 ps for 17.57 ps
    ECO repair output sym_out_data[513] at 337.1 ps: output1845 BUFx3_ASAP7_75t_R to BUFx4_ASAP7_75t_R
    ...
    ECO repair changed cells: 61
    ECO ROUTE 61 ECO cells, 108 more nets with M1 or M2 wires on them
    ECO ROUTE guides restored: 170465 on 20114 held nets
    ECO ROUTE violations: 0, unrouted ECO nets: 0
    ECO after_func func WC setup 15.1 ps, hold 26.4 ps
    ECO after_func func BC setup 215.3 ps, hold 5.9 ps
    ECO after_func func endpoints under the 5 ps hold margin: 0, under 0: 0
    ECO after_func func max slew violations: 0, max capacitance violations: 0
    ECO after_func func clock pins over 60 ps at TC: 0 of 2188, worst 55.0 ps
    ECO after_func func port registers -26.9 to +18.8 ps from the mean of 719.9 ps
    ECO after_shift shift endpoints under the 5 ps hold margin: 0, under 0: 0

The second round passes every item of the ECO's own check in both modes.
Its route of 229 nets took 62 minutes on 6 threads (the first round's
855 nets, 79 minutes on 8): the detailed router's first two iterations
cover the whole die whatever the number of nets (22 and 27 minutes), as
long as the flow's own full route (17 and 24 minutes). ``make top-eco`` now
runs such rounds by itself (``ECO_ROUNDS=2``): a round whose check fails
after its route is followed by one on its result.

The port registers' verdict (``ECO_PORT_LIMIT_PS``) was seen failing on a
bad input: ``make top-eco ECO_START=check ECO_PORT_LIMIT_PS=10`` on
``eco_t2`` (func only) ended with::

    ECO FAIL after_func: func has 1 endpoints under 0 ps of hold
    ECO FAIL after_func: func has 3 slew and 0 capacitance violations
    ECO FAIL after_func: func has port registers more than 10 ps from the mean

Flat timing on the second round's result (``make flat-timing`` on
``eco_t4``, build/flat_t4) passes at both corners in both modes::

    FLAT func slow setup wns_ps 18.5 tns_ps 0.0 failing 0
    FLAT func slow hold wns_ps 26.4 tns_ps 0.0 failing 0
    FLAT func fast hold wns_ps 5.5 tns_ps 0.0 failing 0
    FLAT func fast boundary_in_hold wns_ps 6.4 clock_skew_ps -486.6 from err_in_data[12] to u_subcarrier1/u_lms/error[2]$_SDFF_PN0_/D
    FLAT shift fast hold wns_ps 5.5 tns_ps 0.0 failing 0
    FLAT verdict PASS

The other own scripts on ``eco_t4`` (make check-slvt, make idle-power and
make ir-sum with ``TOP_FINAL`` set to that variant, beside the flat timing)::

    SLVT share 22.9% of 387125 cells, at most 35%
    IDLE_POWER ratio_pct                       3.39  limit 14
    ir_sum: signoff VDD u_subcarrier3  worst  2.13%  14.92 mV (partition  2.04 + top 12.88) pass
    ir_sum: signoff VSS largest bump current 46.10 mA, bump r0c1 at (70.026, 28.560) over u_subcarrier7, 1.65 times the mean of 27.98 mA over 24 bumps
    ir_sum: steady VSS largest bump current 31.38 mA, bump r3c10 at (520.026, 178.560) over u_subcarrier3, 1.40 times the mean of 22.41 mA over 24 bumps
    ir-sum: PASS, both loads

The steady load's worst point was among the top's own cells::

    ir_sum: steady VSS top_cells      worst  1.27%   8.92 mV pass at clkbuf_leaf_4_core_clk (310.7700, 93.4200)

The IR figures rest on the
SRAMs' specified power and are estimates.

An input that already passes the ECO's own checks in every mode is now the
ECO's result as it stands, with no repair and no route: ``make top-eco``
with ``ECO_BASE=eco_t4`` ran the two checks (10 minutes) and copied the
database::

    top-eco: the input passes the ECO's checks in every mode, and its files are the result

The ECO's time and the release run
----------------------------------

A round takes about two hours on this top (checks 10 minutes, repair 12,
route 60 to 80, fill, report and GDS 11, checks 5), so ``make signoff``
with two rounds needs about 7.5 hours from a clean checkout, more than a
session allows before it must land. The port registers' edits belong
before the detailed route, where global-route parasitics predict the
sign-off's port skew within about 1 ps. A hook after the flow's global
route (``POST_GLOBAL_ROUTE_TCL``) that ran ``port_clock_balance.tcl`` in the
flow's own session was tried three times on variant ``g1`` of the b71b539
top and stopped each time at the first inserted buffer::

    XPMC global route pass 1: port registers -38.3 to +58.9 ps from the mean of 760.9 ps
    [ERROR EST-0104] inconsistent parasitics state
        while executing "rsz::insert_buffer_before_load_cmd ..."

``insert_buffer`` refuses once the session holds global-route estimates,
whether they are read back from SPEF or followed by placement estimates,
while the ECO's fresh session, which holds only SPEF, accepts it.

Sign-off of the second round
----------------------------

``signoff run`` on ``eco_t4`` (the b71b539 top after both rounds):
``slack``, ``electrical``, ``lvs``, ``ir``, ``power``, ``levels`` and the
function checks pass, and so does every port-skew item of ``clocks`` (its
only failure is the pending row, which now covers nothing there). It fails
``routing`` and ``drc``::

    FAIL  routing      5 of 14 items passed, 2044 s
        fail rules/Corner_Spacing/M2: 30 ... _00898_ and _11468_ at 14.861 102.267 um ...
        fail rules/Corner_Spacing/M3: 79 ...
        fail rules/Lef58EolKeepOut/M4: 12 ... agg_valid and clknet_3_3_0_exchange_clk at 306.661 111.168 um ...
    FAIL  drc          3 of 7 items passed, 7584 s
        fail rule/M2.S.6: 17 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
        fail rule/M3.S.6: 77 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
        fail rule/M4.S.2: 4 ...
        fail rule/M5.S.2: 2 ...

The flow's own route of the same top passes both. Of the 138 routing
markers, 52 name a net that one of the two rounds' repairs touched and 86
name other nets, which are those that the route ripped up and routed again
among held wires. The ECO route hands the held wires to the router as
shapes of one special net, and the router does not hold a routed net to
corner spacing and end-of-line rules against such shapes; its own report and
the script's overlap check both read clean. The detailed router's own
checker (``drt::check_drc`` on the whole die) is no judge here: it reads 227
markers on the flow's clean database too. The post-route ECO route is
therefore not sign-off clean as it stands.

Port registers at the global route
----------------------------------

The ECO's repair session needs only a database and SPEF, so it also runs on
the flow's global route, before the one detailed route: a hook after the
global route (``flow/xpmc_top/post_grt.tcl``) writes the global route's
parasitics, and ``make top-port-clocks`` runs the repair session on
``5_1_grt.odb`` (clock edits, hold, slew, output ports), routes the changed
nets globally and writes ``5_1_grt.odb`` back. ``make top-final`` runs the
flow to its global route, this step, then the rest. A first try (variant
``g1`` of the b71b539 top, from its clock tree on, the repair at the ECO's
5 ps hold margin and 85% of the output slew limit)::

    ECO grt port clocks: mean 760.9 ps over 2188 registers, 8 of 72 port registers late and 13 early by over 30 ps
    ECO grt port clocks: 1 registers from clknet_far_27226 to delaynet_40_clk, 36 um away, behind 6 buffers: +58.9 to +14.2 ps
    ECO grt port clocks: 13 buffers; port registers now -19.6 to +44.0 ps from the mean of 761.3 ps
    ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 8.7 ps, 0 clock pins over 60 ps at TC

The flow's detailed route then finished with no violation (49 minutes),
and the ECO's checks on the routed, extracted result read::

    ECO before_func func WC setup 17.2 ps, hold 10.5 ps
    ECO before_func func BC setup 213.0 ps, hold -1.9 ps
    ECO before_func func max slew violations: 10, max capacitance violations: 0
    ECO before_func func port registers -29.8 to +20.0 ps from the mean of 718.8 ps

The port registers land within the ECO's 30 ps window (sign-off: 50 ps)
without a post-route ECO. ``signoff run`` on ``g1`` passes ``clocks`` on
every port-skew item (its one failure is the pending row, which covers
nothing there), ``routing``, ``drc`` (sampled), ``lvs``, ``electrical``,
``ir`` and ``levels``, and fails ``slack`` on that one hold path alone::

    fail hold/func/FF: -0.001857 ns (at least 0), u_config_decoder.word[29]$_SDFF_PN0_/QN to cfg_out_data[21]$_SDFF_PN0_/SI; 1 of 6121 endpoints miss
 Two misses are left: hold -1.9 ps at
``cfg_out_data[21]/SI`` and five more scan inputs under 5 ps, and ten output
ports at 321 to 357 ps, a quarter or more over their global-route
estimates. The step now repairs hold to the flow's own 15 ps margin and
output ports to 65% of the limit. With that (variant ``g2``, the same steps
run one by one: the flow's global route, ``make top-port-clocks``, the
flow's route and finish, then ``make top-eco``), the routed top passes the
ECO's checks in both modes, and ``make top-eco`` copied it without a repair
or a route of its own::

    ECO before_func func WC setup 13.8 ps, hold 33.7 ps
    ECO before_func func BC setup 212.4 ps, hold 0.3 ps
    ECO before_func func endpoints under the 5 ps hold margin: 2, under 0: 0
    ECO before_func func max slew violations: 0, max capacitance violations: 0
    ECO before_func func clock pins over 60 ps at TC: 0 of 2188, worst 54.2 ps
    ECO before_func func port registers -31.5 to +20.4 ps from the mean of 720.1 ps
    ECO before_shift shift endpoints under the 5 ps hold margin: 2, under 0: 0
    top-eco: the input passes the ECO's checks in every mode, and its files are the result

The detailed route finished with no violation.

Sign-off and flat timing of ``g2``
----------------------------------

``signoff run`` on ``g2_eco`` (the copy of ``g2``) with its own ``--out``
folder, in the scratch copy of the b71b539 build at 0a55fd3, 4 jobs,
21:07 to 23:13 UTC on 24 December, beside the release run::

    PASS  slack        30 of 30 items passed, 501 s
    PASS  clocks       10 of 10 items passed, 1254 s
    PASS  routing      6 of 6 items passed, 1227 s
    PASS  lvs          7 of 7 items passed, 1046 s
    PASS  electrical   13 of 13 items passed, 500 s
    PASS  drc          3 of 3 items passed, 7539 s
    PASS  mutants      2 of 2 items passed, 3713 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail xpmc_subcarrier: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 14.132, recorded as 375.9 (within 7.52)
    SIGNOFF FAIL xpmc_top (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The two failures come from the run's own output folder: the sign-off finds
the partition's own run beside the top's, and there was none beside
``build/signoff_g2``, so ``levels`` found no run of the partition and the
power check counted the partitions without their 45.23 mW each (hence the
14.1 mW and the ``record`` miss; the ``ir`` pass of this run is therefore
no judge either). Run again with ``--only power,ir,levels`` in the folder
beside the partition's run, the power check counted each partition with
the 45.23 mW of its own run::

    PASS  power        3 of 3 items passed, 172 s
            total 376 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 989 s
            drop/VDD 1.3901 % (at most 1.8), 9.73 mV at u_subcarrier3 (534.996, 156.045)
            drop/VSS 1.3157 % (at most 1.8), 9.21 mV at u_subcarrier4 (534.996, 51.483)
    PASS  levels       1 of 1 items passed, 0 s

With these, every check of ``g2`` passes but ``record``, which compares with
the figures that runs/signoff.csv holds from the fourth pass. The figures
of the full run::

    hold/func/FF: 0.000328 ns, cfg_out_data[10]$_SDFFCE_PP0P_/QN to u_aggregate.g_term[0].partial2[16]$_SDFF_PN0_/SI
    setup/func/SS: 0.014315 ns, scan_in[39] to u_subcarrier4/scan_in[7]
    port_skew/func/SS/clk: 0.026361 ns (at most 0.05), 0 of 71 port registers over
    slew/func/TT: 54.205 ps (at most 60), 0 of 2188 pins over

``make flat-timing`` on ``g2_eco`` passes both modes at both corners::

    FLAT func slow setup wns_ps 15.3 tns_ps 0.0 failing 0
    FLAT func fast hold wns_ps 0.3 tns_ps 0.0 failing 0
    FLAT func fast boundary_in_hold wns_ps 2.6 clock_skew_ps -484.8 from err_in_data[17] to u_subcarrier1/u_lms/error[7]$_SDFF_PN0_/D
    FLAT shift fast hold wns_ps 0.3 tns_ps 0.0 failing 0
    FLAT verdict PASS

So the port registers' edits at the global route pass every port-skew item
and every slack item, and the route is clean; the fast corner's hold is
+0.3 ps in both analyses, at one scan hop between two of the top's
registers.

Hold by threshold-voltage swaps, with no route
----------------------------------------------

A top whose check after the flow's route fails on hold alone would go to
the post-route round, whose route is not sign-off clean (above) and which
takes about two hours. The kit draws each cell's SL, L and R flavors on one
layout apart from the implant, so a cell swapped to a slower flavor keeps
its pins, place and wires. ``make top-eco`` now first tries such swaps when
every failure of the input's checks is a hold endpoint (``ECO_SWAP=1``, the
default): for each endpoint under ``ECO_SWAP_TARGET_PS`` (the hold margin,
5 ps) the cells of its worst hold path are slowed one flavor at a time,
data-path cells first and the launching register last, and a swap stays
only where the endpoint's hold improves, the slow corner's setup stays at
its margin and no slew or capacitance miss is added. The swapped database
then goes through the flow's final report and GDS and the usual checks;
should these fail, the rounds go on from it. The checks' hold floor is now
a setting (``ECO_HOLD_FLOOR_PS``, default 0).

Trial on ``g2`` (variant ``g2_swap``, 4 threads), with the floor raised to
3 ps so that g2's +0.3 ps fails the check (the check seen failing on that
input) and the target at 6 ps::

    ECO FAIL before_func: func has 1 endpoints under 3 ps of hold
    ECO FAIL before_shift: shift has 1 endpoints under 3 ps of hold
    top-eco: the input fails on hold alone: threshold-voltage swaps, with no route
    ECO swap_func func endpoints under the 6 ps swap target: 3
    ECO swap_func func swaps: 3, 0 endpoints under 0 ps of hold, WC setup 13.8 ps
    ECO swap_shift shift endpoints under the 6 ps swap target: 0
    ECO after_func func BC setup 212.4 ps, hold 6.1 ps
    ECO after_func func endpoints under the 5 ps hold margin: 0, under 0: 0
    ECO after_func func port registers -31.5 to +20.4 ps from the mean of 720.1 ps
    ECO after_shift shift BC setup 6457.6 ps, hold 6.1 ps

The three swaps (``eco_swap_func.swaps.rpt``)::

    cfg_out_data[10]$_SDFFCE_PP0P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: hold at u_aggregate.g_term[0].partial2[16]$_SDFF_PN0_/SI 0.33 -> 11.98 ps
    input86 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R: hold at u_subcarrier1/err_in_data[7] 3.41 -> 6.11 ps
    cfg_out_data[13]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: hold at u_aggregate.g_term[0].beyond[12]$_SDFF_PN0_/SI 5.42 -> 17.78 ps

The first try crashed in OpenSTA (signal 11 in PathExpanded::expand): the
paths had been found before the first swap, which changes the timing graph
under them. Each endpoint's path is now found again at its turn.

``signoff run --only slack,lvs,routing,electrical,clocks`` on ``g2_swap``
(4 jobs, its own ``--out``)::

    PASS  electrical   13 of 13 items passed, 541 s
    PASS  slack        30 of 30 items passed, 541 s
            hold/func/FF: 0.006135 ns (at least 0), scan_in[61] to u_subcarrier7/scan_in[5]
            setup/func/SS: 0.014315 ns (at least 0), scan_in[39] to u_subcarrier4/scan_in[7]
    PASS  lvs          7 of 7 items passed, 877 s
    PASS  routing      6 of 6 items passed, 1000 s
    PASS  clocks       10 of 10 items passed, 1037 s

The sign-off reads the swapped top's fast hold at +6.1 ps, as the ECO's
check did, and the swaps left routing and LVS clean. DRC and the other
checks were not run on ``g2_swap``.

Setup swaps: the signal 11 of the 56092a1 run
---------------------------------------------

The setup-swap branch (cells of a setup path one flavor faster) first ran in
a full run in the clean checkout of 56092a1 on another machine, on one
endpoint, and OpenROAD stopped on signal 11 in
``sta::Properties::getProperty(sta::Path*)`` (``runs/clean_checkout_56092a1.rst``).
It was repeated here on a copy of release 1.1's routed top
(/var/cache/xpmc/ecot; ``make top-eco ECO_START=swap``, 4 threads), whose
slowest endpoint reads +23.0 ps, so no endpoint is under the 10 ps target.
Two scratch changes of the trial copy of ``flow/scripts/eco.tcl`` gave the
branch work: the target raised to 30 ps, and, in a second trial, one
endpoint picked by name (``XPMC_REPRO``, not committed), the one that failed
in the 56092a1 run, with the target 3 ps above its slack.

At 56092a1's code, target 30 ps::

    ECO swap_func func endpoints under the 30 ps setup target: 37
    ECO swap_func func swap endpoint u_subcarrier1/err_in_data[3]: setup 22.98 -> 31.49 ps
    ECO swap_func func after setup swaps: WC setup 30.0 ps, BC hold -5.3 ps
    ECO swap_func func swaps: 55, 0 endpoints under 0 ps of hold, WC setup 30.0 ps
    ECO after_func func WC setup 30.0 ps, hold 36.9 ps
    ECO after_func func BC setup 217.0 ps, hold 2.5 ps

At 56092a1's code, ``partition_req_valid[3]$_SDFF_PN0_/D`` alone::

    ECO swap_func func endpoints under the 54.883942 ps setup target: 1
    ECO swap_func func swap endpoint partition_req_valid[3]$_SDFF_PN0_/D: setup 51.88 -> 58.12 ps
    ECO swap_func func swap endpoint u_subcarrier7/cfg_req_addr[4]: hold -0.84 -> 7.07 ps
    Signal 11 received
     2# sta::PathExpanded::expand(sta::Path const*, bool) in /usr/local/bin/openroad.bin
     4# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >) in /usr/local/bin/openroad.bin

Cause. Each endpoint's worst path was found, then the endpoint's slack was
read with ``get_property $endpoint slack_max`` (or ``slack_min``), and only
then were the path's points read. After a swap, that slack query updates
the timing, and the path object that ``find_timing_paths`` returned belongs
to the search it replaced: its points dangle. The crash came at the fourth
hold endpoint here (after one setup and three hold endpoints' swaps), and at
the first setup endpoint's points in the 56092a1 run. The earlier crash of
the same branch (``Hold by threshold-voltage swaps``, above) was mended by
finding each path again, which left the slack query in between.

Fix (6129564): the slack is read first, and ``path_instances`` finds the
path and reads its instances at once, for the setup and the hold loops
alike. Same trial, 6129564's code::

    ECO swap_func func endpoints under the 54.883942 ps setup target: 1
    ECO swap_func func swap endpoint partition_req_valid[3]$_SDFF_PN0_/D: setup 51.88 -> 58.12 ps
    ECO swap_func func after setup swaps: WC setup 23.0 ps, BC hold -5.3 ps
    ECO swap_func func endpoints under the 5 ps swap target: 15
    ECO swap_func func swap endpoint u_subcarrier7/cfg_req_addr[3]: hold -5.31 -> 2.54 ps
    ECO swap_func func swaps: 19, 0 endpoints under 0 ps of hold, WC setup 23.0 ps

Port registers at every corner
------------------------------

The check's three-corner session reads the port registers' late arrivals,
which are the slow corner's. Each of the fast and typical corners now gets
a session of its own for them (``ECO_PORT_CORNERS = BC TC``, step
``ports`` of ``flow/scripts/eco.tcl``, 2 threads each, side by side after
the modes' checks), against the same limit. On the swapped copy of release
1.1's top::

    ECO after_func func port registers -39.5 to +37.0 ps from the mean of 698.4 ps
    ECO after_func_BC func BC port registers -37.2 to +20.2 ps from the mean of 439.2 ps
    ECO after_func_TC func TC port registers -37.9 to +27.0 ps from the mean of 532.9 ps

The sign-off read that top's port skew at 39.6, 33.6 and 33.2 ps (slow,
typical, fast), midway between early and late arrivals.

Port-register swaps at every corner
-----------------------------------

The swaps that mend port registers read the pins' arrival property, which
in a session with three corners loaded is the latest over the corners, the
slow one's. On r12a (the clean checkout of 6129564,
``runs/clean_checkout_6129564.rst``) they read a worst of 45.3 ps, under
their 46 ps aim, and made no swap, while the fast corner's own session read
-50.3 ps, and the ECO went on to the post-route round. OpenSTA's
``set_cmd_scene`` does not change what that property reads (tried: all three
corners gave the same -45.3 to +17.1 ps). ``report_arrival -scene`` does give
each corner's early and late arrival, so the swaps now read every corner
that way (``balance_scene_arrival`` in ``flow/scripts/port_clock_balance.tcl``;
2,188 registers at three corners in 0.4 s) and take the register whose
furthest offset over the corners is worst (7af6bcb).

Repeat of r12a's ``swap_func`` step at 7af6bcb's code on its routed top
(scratch copy of the step's environment, 2 threads, limit 48 ps as in the
swap branch)::

    ECO ptest func swap port registers at WC: -45.3 to +17.1 ps from the mean
    ECO ptest func swap port registers at BC: -50.3 to +18.0 ps from the mean
    ECO ptest func swap port registers at TC: -46.2 to +17.8 ps from the mean
    ECO ptest func swap port registers: worst 50.3 ps from the mean over WC BC TC, limit 46.0 ps
    ECO ptest func swap port registers at WC after the swaps: -45.6 to +16.9 ps from the mean
    ECO ptest func swap port registers at BC after the swaps: -44.5 to +17.9 ps from the mean
    ECO ptest func swap port registers at TC after the swaps: -45.6 to +17.6 ps from the mean
    ECO ptest func swap port registers: worst 45.6 ps from the mean after 2 swaps

The fast corner's reading (-50.3 ps) is the one that the fast corner's own
session gave. The hold swaps that follow gave the same result as in r12a
(``u_aggregate.g_term[0].partial3[9]`` SI, -14.14 to -2.14 ps), so that top
would still have gone to the post-route round, for hold.

The reading stops the script where a pin has no single rising arrival at
a corner. Seen failing on a tie cell's output (fast corner alone)::

    PTEST bad: error: clock balance: no single rising arrival at _21182__12/L at BC:

Post-route round: the flow's own detailed route
-----------------------------------------------

The round's route of the changed nets alone (``flow/scripts/eco_route.py``)
has now failed the sign-off three times: ``eco_t4`` (138 routing and 100
DRC markers) and r12a (72 routing violations, its router having reported
0; ``runs/clean_checkout_6129564.rst``). Of r12a's 72, 71 lie where the
round's nets ran among the wires it held; the 72nd, an M6 short of
``net7585`` with ``u_subcarrier5``, was already in the flow's own route of
that top (its ``5_route_drc.rpt``), which ``top-final`` passed on.

Trial frt: every signal wire taken off r12a's repaired database
(``5_eco_repaired.odb``: 20,454 nets, each with guides, the repaired ones
from the round's incremental global route and the rest from the flow's),
then the flow's own detailed route (``make top-orfs ORFS_TARGET="FLOW_VARIANT=frt
NUM_CORES=6 do-5_2_route"``, 68 minutes at 6 threads beside other runs),
the ECO's fill step, the final report and the ECO's checks (``make top-eco
ECO_VARIANT=frt ECO_START=check``). The route ended where the flow's had,
on one violation, the same M6 short of ``net7585`` (the router iterated 64
times on it); the 71 others did not come back. Its checks, against the
ECO's own route of the same repair::

                               ECO's own route   flow's detailed route
    WC setup                   13.3 ps           14.5 ps
    BC hold                    +4.0 ps           -2.2 ps (2 endpoints under 0)
    port registers, BC         -27.3 to +16.9    -30.0 to +18.3 ps

``u_aggregate.g_term[7].partial3[14]`` (SI) went from +4.04 to -0.31 ps.
The swap step on that result (repeat of the ECO's ``swap`` step in a
scratch copy of its environment, func mode)::

    ECO ptest func swap endpoint u_aggregate.g_term[7].partial3[11]$_SDFF_PN0_/SI: hold -2.20 -> 10.85 ps
    ECO ptest func swap endpoint u_aggregate.g_term[7].partial3[14]$_SDFF_PN0_/SI: hold -0.31 -> 8.79 ps
    ECO ptest func swaps: 22, 0 endpoints under 0 ps of hold, WC setup 14.5 ps

So the round now routes with the flow's detailed route (``ECO_ROUTE =
full``): a ``strip`` step of ``flow/scripts/eco.tcl`` takes every signal
wire off and stops if a net has no guides, ORFS's ``do-5_2_route`` routes
the database in the ECO's variant, and the round fails unless its report
holds 0 violations. A round whose result then fails its check on setup,
hold, slew or port registers alone gets the swaps on that result before
another round. The full route costs about what the old one did (r12a:
53 minutes for the old route at 8 threads; the flow's route of that top
46 minutes). Neither the new branch as a whole nor a sign-off of its
result has run; frt's result would fail the sign-off on the M6 short.

The M6 short at ``u_subcarrier5``
----------------------------------

r12a's flow route and frt's both ended on the same short: ``net7585`` runs
from hold buffer ``hold7590`` in the edge strip below the bottom row
(316.06, 3.65 um) to ``u_subcarrier5/sym_in_data[54]``, an M4 pin on the
partition's west edge (x = 312.816 um) at 12.92 um. Its route (read from
r12a's routed database): M6 west along y = 3.98 um, an M7 wire north at
x = 312.896 to 312.928 um, just inside the partition's edge, then a via
down to M6 at 12.8 um, whose M6 enclosure lies inside the edge, where the
partition's abstract blocks M1 to M6 over its whole outline. M7 is free
over the partitions. The fourth pass's short (``net935``, 312.877,
11.216 um) was at the same edge. The router kept it for 64 iterations in
both routes.

Trial frt2: frt's stripped database with M7 routing obstructions in a band
0.5 um wide just inside each of the eight partitions' four edges, routed
the same way (4 threads): violations by iteration 5,302, 542, 203, 3, 0,
against frt's 5,317, 551, 213, 11, 2 and then 1 to the end. So the top now
blocks M7 in that band from its floorplan on (``flow/xpmc_top/post_pdn.tcl``,
``XPMC_PARTITION_M7_BAND_UM = 0.5``), which stops if it finds other than
eight partitions (seen failing on the partition's own floorplan: "0
partitions placed, 8 expected"). Trial frt3 is the whole post-route round
(``make top-eco ECO_VARIANT=frt3 ECO_START=route``) on r12a's repaired
database with the same bands added, run with this commit's ECO scripts
copied into r12a's clone.

Checks seen failing
-------------------

Each new check was run once on an input that it must fail:

* ``top-final``'s count of the flow's route violations (the recipe's lines
  in a scratch makefile, pointed at three reports): r12a's report failed
  it, release 1.1's empty report passed, and a missing report failed::

      top-final: the detailed route left 1 violations (/var/cache/xpmc/r12a/build/xpmc_top/reports/asap7/xpmc_top/base/5_route_drc.rpt)
      violation type: Short
      	srcs: inst:u_subcarrier5 net:net7585
      top-final: the detailed route left 0 violations (/var/cache/xpmc/rel5/build/xpmc_top/reports/asap7/xpmc_top/base/5_route_drc.rpt)
      top-final: no detailed-route report /nonexistent/5_route_drc.rpt

* The per-corner port-register sessions, on the swapped copy of release
  1.1's top with the limit lowered to 37.5 ps (``make top-eco
  ECO_START=check ECO_PORT_LIMIT_PS=37.5``)::

      ECO FAIL after_func_TC: func has port registers more than 37.5 ps from the mean at TC
      ECO after_func_BC func BC port registers -37.2 to +20.2 ps from the mean of 439.2 ps

  The typical corner's session failed on its own reading (37.9 ps); the
  fast one passed at 37.2 ps; the target exited 2.

* The global-route edit's port-register limit, on trial exp1 (``runs/top_clock.rst``)
  before moves were tried on more than one net::

      ECO grt port clocks: 1 registers from eco_port_clock_net_cts_237281 to clknet_1_0_1_core_clk_regs, 29 um away, behind 1 buffers: +50.5 to +47.1 ps
      ECO FAIL grt: port registers -28.2 to +47.1 ps from the mean after the clock edits, beyond 45 ps
      top-port-clocks: failed, see .../eco_grt.log

  With up to three nets tried, the same input passed::

      ECO grt port clocks: 1 registers from eco_port_clock_net_cts_237281 to clknet_1_0_1_core_clk_regs, 29 um away, behind 1 buffers: +50.5 to +47.1 ps, undone
      ECO grt port clocks: 1 registers from eco_port_clock_net_cts_237281 to eco_port_clock_net_cts_337291, 8 um away, behind 3 buffers: +50.5 to -5.1 ps
      ECO grt port clocks: 6 buffers; port registers now -28.3 to +12.7 ps from the mean of 753.0 ps
      ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 18.4 ps, 0 clock pins over 60 ps at TC

* The global-route step's setup target, on exp1's edited global route
  with the target at 40 ps and the step's own setup repair held at 10
  (``ECO_GRT_SETUP_TARGET_PS=40 ECO_SETUP_TARGET_PS=10``)::

      ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 28.1 ps, 0 clock pins over 60 ps at TC
      ECO FAIL grt: func setup at WC is 28.1 ps after the repair, under the stage's target of 40 ps
      top-port-clocks: failed, see .../eco_grt.log

  With the target at 25 ps and the repair towards 28, the step passed at
  28.1 ps.

ECO branches and where each has worked
--------------------------------------

==============================  ===================================================================
Branch                          Real routed tops it has worked on
==============================  ===================================================================
checks                          every run since the fourth pass
hold swaps                      g2_swap trial (3); first release run (12); third run (21);
                                release 1.1 (18); the trials above (55, 19)
setup swaps                     the trials above only (37 endpoints with the target raised to
                                30 ps; one named endpoint); crashed in the 56092a1 run, fixed
port-register swaps             third run (6 swaps, 81.2 to 46.5 ps); at every corner, the repeat
                                of r12a's swap step above (2 swaps, fast corner -50.3 to -44.5 ps)
output-port swaps               first release run (``scan_out[34]``, 338.5 to 331.9 ps)
post-route round (repair)       fourth pass and the b71b539 build (above)
post-route round's route        fourth pass, the b71b539 build and r12a; never sign-off clean
                                (``eco_t4``: 138 routing and 100 DRC markers; r12a: the router
                                reported 0 violations, the sign-off's routing check 72). Now
                                the flow's own detailed route: trial frt above (route and
                                checks only; not signed off)
swaps after a routed round      the swap step on frt's result above (22 swaps, none left under 0 ps)
==============================  ===================================================================

Until a post-route round's result passes the sign-off, ``make signoff``
must be taken to fail whenever the ECO needs that round.
