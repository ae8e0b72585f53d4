Port registers at every corner: the global-route clock edit
===========================================================

A clean checkout of 814af24 failed the top's sign-off on two other
machines, on items that no pending entry covers::

    xpmc_top:clocks:port_skew/func/TT/clk: 0.050889 ns (at most 0.05), u_config_decoder.word[25]$_SDFF_PN0_/CLK at 0.4718, mean 0.5226; 20 of 70 port registers over
    xpmc_top:clocks:port_skew/func/FF/clk: 0.083518 ns (at most 0.05), u_config_decoder.word[25]$_SDFF_PN0_/CLK at 0.3492, mean 0.4327; 32 of 70 port registers over
    xpmc_top:record:cell_area_um2: 2622.8, recorded as 2331.2 (within 46.6)

This record covers the runs made on this build machine to find the cause
and to try the fix. Each ran in a clone of the repository under
/var/cache/xpmc with an empty HOME. The paths of the clones have two
lengths, because a build's bytes follow the length of the clone's path
(``build_differences.rst``).

r15a and r15b: clean checkouts of 814af24
-----------------------------------------

``make signoff`` in two fresh clones, started 12:42 and 12:45 UTC on
27 December 2026, side by side:

- r15a, in a path of r14c's length. Its partition is r14c's: the views'
  mean register latencies are 220.25, 171.44 and 144.05 ps, and its
  sign-off passed with r14c's +12.197 ps setup and +9.913 ps hold. Its
  top's global-route step printed r14c's lines. The run was stopped in
  the top's detailed route, so that the machine could run the trials
  below.
- r15b, in a path of another length. Its partition differs: 220.49, 171.69
  and 144.31 ps, SIGNOFF PASS with +12.553 ps setup and +8.317 ps hold.

r15b's top is the failure of the other machines. After the tree, one
group of top registers was still 109.3 ps late (``FLW-0994 top registers
-24.8 to +109.3 ps``). The global-route step then read::

    ECO grt port clocks: mean 771.9 ps over 2188 registers, 44 of 71 port registers late and 1 early by over 30 ps
    ECO grt port clocks: clock gate _21175_ (12 port registers) from clknet_leaf_0_core_clk to delaynet_40_clk, 3 um away, behind 1 buffers: +66.8 to +8.4 ps
    ECO grt port clocks: clock gate _21169_ (32 port registers) from delaynet_19_clk to net7346, 69 um away, behind 17 buffers: +75.4 to -11.7 ps
    ECO grt port clocks: 19 buffers; port registers now -27.2 to +15.0 ps from the mean of 786.3 ps

``_21169_`` is the clock gate of the decoder's 32 word registers. It
stands at x = 7.7 um, by the west edge, and its clock came over an 87 um
wire from ``delaybuf_19_clk`` (BUFx24, x = 93.4 um) at the end of the
tree's delay chain. Every net of its branch lay beyond the step's 80 um
radius. The only net of its domain within it was ``net7346``, a wire
buffer of the trunk's start, which comes before the root, the tree and the
delay chain. The gate moved there behind 17 BUFx2 buffers, and at the slow
corner the word registers came to -11.7 ps. But such a chain of small
buffers speeds up much more from the slow corner to the fast one than the
tree path it replaces, which is BUFx24 buffers and long wire. The step read
the slow corner's late arrivals alone, and passed it on.

The 32 word registers are the 32 of the FF item above, and
``u_config_decoder.word[25]`` is the one that it names.

The fix
-------

- 8e1fc54: the sessions of ``flow/scripts/eco.tcl`` (the global-route step
  and the ECO's repair session) set ``::balance_corners`` to their corners,
  WC, BC and TC. ``flow/scripts/port_clock_balance.tcl`` then judges each
  move at every one of them, against that corner's own mean of the
  registers, read once through ``report_arrival -scene``.

  - A late group's move, or a gate's, stays only if every corner of the
    group lies within the window. The fallback keeps a tried move only if
    its furthest corner is nearer than before.
  - A gate's candidate nets count within its present clock wire's length
    plus half the radius, so that nets up its own branch are found.
  - The global-route step's 45 ps limit is checked at every corner, for
    each port register.

- bc9ddfc: an early group's buffer after the first that takes its furthest
  corner further out comes off again.

The tree step (``flow/xpmc_top/clock_tree.tcl``) set no corners at these
commits; 605aee6 changes it (The area, below).

The step at bc9ddfc on r15b's global route
------------------------------------------

Run in a clone of the same path length as r15b's (``make
top-port-clocks`` on r15b's flow database ``5_1_grt_flow.odb``)::

    ECO grt port clocks: moves judged at WC, BC, TC, each against its own mean: 771.9, 491.3, 593.0 ps
    ECO grt port clocks: clock gate _21175_ (12 port registers) from clknet_leaf_0_core_clk to delaynet_40_clk, 3 um away, behind 1 buffers: +66.8 to -23.1 ps (furthest corner)
    ECO grt port clocks: clock gate _21169_ from delaynet_19_clk to delaynet_26_clk, 80 um away, behind 1 buffers: +75.4 to +44.5 ps (furthest corner), undone
    ECO grt port clocks: clock gate _21169_ from delaynet_19_clk to delaynet_16_clk, 109 um away, behind 1 buffers: +75.4 to +62.3 ps (furthest corner), undone
    ECO grt port clocks: clock gate _21169_ from delaynet_19_clk to delaynet_25_clk, 98 um away, behind 1 buffers: +75.4 to +30.6 ps (furthest corner), undone
    ECO grt port clocks: clock gate _21169_ (32 port registers) from delaynet_19_clk to delaynet_25_clk, 98 um away, behind 1 buffers: +75.4 to +30.6 ps (furthest corner)
    ECO grt port clocks: 1 registers of clknet_2_0__leaf_core_clk_regs behind 1 buffers: -32.7 to -16.1 ps (furthest corner)
    ECO grt port clocks at WC: port registers -19.0 to +32.6 ps from the mean
    ECO grt port clocks at BC: port registers -23.3 to +12.3 ps from the mean
    ECO grt port clocks at TC: port registers -20.6 to +17.2 ps from the mean
    ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 20.1 ps, 0 clock pins over 60 ps at TC

The three tries of ``_21169_`` were each undone, and the undo drops the
old net's wire from the session's parasitics (open item in the README), so
the later tries and the repeated move were read on a net that had lost
its extracted wire.

Two trials of the step, each on the same input:

- With the corner judgment alone (8e1fc54 without the gate radius), the
  17-buffer move read -90.2 ps at its furthest corner (BC), was undone,
  and the gate found no other net within 80 um. The step failed at WC
  (+53.9 ps), as it should.
- The every-corner check, on r15b's database as 814af24 had edited it
  (the gate behind its 17 buffers), failed at WC (+80.2 ps, after 8e1fc54's
  early-group loop had added five buffers to the gate) and at BC (-66.7
  ps). So the check was seen failing at a corner other than the slow one.
  That overshoot led to bc9ddfc.

At r14c's path length (r15a's flow database) bc9ddfc's step printed the
figures of 814af24's: one buffer for ``_21175_`` (-15.1 ps at its furthest
corner), port registers -29.9 to +41.1 ps at WC (-35.2 to +38.3 at BC,
-32.1 to +39.6 at TC), WC setup 20.2 ps, 458 changed cells and 824 nets
to reroute. Its database is not the same bytes as 814af24's (md5
0f96b454... against ddea9227...). Why was not traced; the second buffer
that bc9ddfc's step makes and undoes is a likely cause. Run twice, bc9ddfc's
step gave the same bytes.

r15a's top then ran on from that global route through make's own rules
(the tracked files' dates set back): the detailed route left 0
violations, the routed top read +45.7 ps on a port register at WC (the
ECO's check allows 45), and the swap step, whose limit for a database
without new wire is 46 ps, made no swap and passed it, as in r14c
(+45.1 ps). Its top sign-off stopped when the session that ran it ended,
with 25 checks passed (clocks, slack, routing, LVS, IR and mutants among
them) and DRC, ``levels`` and ``record`` not ended. By the scratch count
of The area (below) its routed top has 2330.1 um2 of cells.

r15c: bc9ddfc's flow from the top's global route on r15b's databases
--------------------------------------------------------------------

Not a clean checkout. The steps:

- A clone of the repository in a path of r15b's length, with bc9ddfc's two
  scripts copied in (``flow/scripts/eco.tcl`` and
  ``flow/scripts/port_clock_balance.tcl``, as committed in bc9ddfc).
- r15b's ``build/xpmc_subcarrier`` and ``build/xpmc_top`` copied in
  (``rsync -a``), with r15b's flow database before the global-route step
  as ``5_1_grt.odb`` (the same bytes, by ``cmp``), and r15b's partition
  steps and sign-off report as the partition's steps of ``make signoff``.
  The dates of the tracked files were set back, so that no stage before
  the global route ran again.
- The steps of ``make signoff`` from ``top-final`` on, through make's own
  rules on the step files (``make -j 4 build/signoff_full/steps/views.rc``),
  started 15:26 UTC. A first start at 15:20 was stopped in the top's
  detailed route for bc9ddfc. A make of that start that was left running
  wrote the partition's views again from the same database before it was
  stopped; their Liberty and latency files were the same bytes as r15b's,
  and their dates were set back.

Nothing before the top's global route differs between 814af24 and
bc9ddfc (the tree step's edit set no corners there), so r15c stands for
what a clean checkout of bc9ddfc in a path of that length should give.
605aee6 changes the tree step.

r15c's results::

    top-final   16:50  the detailed route left 0 violations
    top-eco     the input passes the ECO's checks in every mode, and its files are the result
                WC setup 16.9 ps; BC hold 5.4 ps; port registers -35.5 to +21.2 ps (WC),
                -34.7 to +3.2 (BC), -36.0 to +7.6 (TC)
    top sign-off, 16:53 to 17:52:
      PASS  clocks  port_skew/func/SS/clk 0.029152 ns, TT 0.030917 ns, FF 0.03029 ns (at most 0.05); 0 of 70 port registers over
      PASS  slack, ir (1.4189% VDD, 1.3414% VSS), routing, drc, lvs, levels and the rest
      FAIL  record  18 of 19 items passed
            fail cell_area_um2: 2583.8, recorded as 2331.2 (within 46.6)
      figures: ... cell_area_um2=2583.8 ... power_mw=384.06 ... setup_slack_ns=0.014743 hold_slack_ns=0.005373 ...
      SIGNOFF FAIL xpmc_top (not signed off): 28 passed; failed: record
    flat-timing   PASS: func slow setup +14.1, hold +27.6; func fast hold +5.4 ps; shift PASS at both corners
    checks        PASS; check-slvt 20.7% of 391,805 cells; clock-report exit 0
    idle-power    11.33% against 14 (PASS)
    ir-sum        PASS: 2.14% worst (VDD, u_subcarrier3), steady 1.55%
    views         17:52 to 17:59, exit 0 (abstract check included)

So the port skew of the other machines' build is mended in this layout,
and its area is not.

The area
--------

Cells of the routed tops, counted by name and master in the ECO's
``6_final.odb`` (a scratch odb script, not in the repository): r15c has
5,203 hold buffers (BUFx2, 379.3 um2) where r15a has 2,066 (150.6 um2),
and 43 BUFx12f hold buffers where r15a has one (+11.0 um2). Logic cells
are within 3 um2 of each other. The hold buffers were there after the
tree step: 5,099 in r15c's ``4_cts.odb`` and 1,827 in r15a's. The tree
steps differ (``4_1_cts.log``)::

    r15a  FLW-0971 partition registers at 690.1 ps (internal 220.2 ps)
          FLW-0994 top registers -26.4 to +50.3 ps from their mean of 719.6 ps after the register edit
          RSZ-0046 Found 1136 endpoints with hold violations.
          hold repair from TNS -5,890.0 ps, 1,827 hold buffers
    r15c  FLW-0971 partition registers at 732.5 ps (internal 220.5 ps)
          FLW-0994 top registers -24.8 to +109.3 ps from their mean of 726.7 ps after the register edit
          RSZ-0046 Found 1995 endpoints with hold violations.
          hold repair from TNS -27,341.0 ps

Where the hold buffers go
~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch OpenROAD session (not committed) took the ``hold*`` buffers out
of a tree step's ``4_cts.odb`` again, reconnecting their nets, and listed
every endpoint with negative hold slack in the flow's constraints
(placement parasitics, no repair margin), by the kind of its start and
end:

================================  ========================  ====
path                              r16t-gate (r15b's tree)   r15a
================================  ========================  ====
input port to partition sym_in    559 (median -11.3 ps)     0
input port to partition err_in    80 (median -18.4 ps)      0
top register to top register      290                       642
partition to top register         0                         34
others                            96                        19
================================  ========================  ====

(r16t-gate is the trial below with the gate moves alone; its top
registers lie within -17.0 to +36.8 ps of their mean.) So the spread of the
top registers was not the main cause. The port budgets count from the
top registers' mean clock arrival (``at_mean_arrival``, which leaves the
partitions out), so a hold check from an input port to a partition pin
starts at that mean and ends at the partition's own registers. On r15a's
tree the partitions' registers sit 29.5 ps before the top registers' mean,
on r15b's 11.6 ps after it. The tree builder sets the top registers after
the partition pins by the partitions' largest internal latency
(256.6 ps against a mean of 220.5 ps), and ``balance_tree.tcl`` takes
delay buffers off the chains that feed top registers alone; on r15b's tree
the tree builder had put the partition pins later, and those chains held
few buffers.

Of r15b's 2,188 top registers, 1,884 hang below the power exchange's clock
gate (``u_exchange_gate.u_icg``), whose clock pin sits on the delay chain
of ``u_subcarrier5``'s pin, and the rest below four delay chains (117, 72,
72 and 43 registers).

The fix: 605aee6
~~~~~~~~~~~~~~~~

- The tree step's register edit moves the clock pin of a gate whose
  registers are all late, as the global-route step does, and judges each
  move at the corners that the flow loads (``CORNERS``, WC and BC), each
  against its own mean.
- A new step after that edit (``flow/xpmc_top/clock_tree.tcl``) puts one
  delay buffer (BUFx24) at the root of each branch that clocks top
  registers alone, the same for all, round by round, until the top
  registers' mean lies ``XPMC_TOP_REGISTER_LEAD_PS`` (20 ps) after the
  partitions' registers. The top registers keep their places against one
  another. A round that moves the mean by less than 5 ps, or a fifth
  round, stops the step (FLW-0968).

Trials of the tree step alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ran ``make top-cts`` in a fresh clone with r15b's (or r15a's)
``build/xpmc_subcarrier`` and placed top copied in, the tracked files'
dates set back, 8 threads:

- r16t-gate, r15b's placed top, path of r15b's length, gate moves alone:
  all 11 late gates moved (from +48 to +109 ps to -25 to +20 ps at their
  furthest corner); top registers -17.0 to +36.8 ps; hold repair from TNS
  -23,056.9 ps, 4,833 hold buffers, 2516.3 um2 of top cells at the tree
  (r15b: 5,099 and 2534.8 um2).
- r16t, the same with the lead step (605aee6's scripts): two rounds, each
  of five buffers, in front of ``u_exchange_gate.u_icg/CLK`` (1,884
  registers) and of ``delaybuf_53_clk``, ``delaybuf_33_clk``,
  ``delaybuf_4_clk`` and ``delaybuf_24_clk``::

      FLW-0967 top registers' mean 747.5 ps, +14.7 ps from the partitions' registers at 732.8 ps, after 1 rounds of lead buffers
      FLW-0967 top registers' mean 772.7 ps, +40.0 ps from the partitions' registers at 732.8 ps, after 2 rounds of lead buffers
      RSZ-0046 Found 1271 endpoints with hold violations.
      hold repair from TNS -6,452.7 ps, 1,888 hold buffers
      worst slack max 11.76, worst slack min 6.86 (r15b: -41.68 and 0.64)

  2306.0 um2 of top cells at the tree.
- r16u, r15a's placed top, path of r15a's length, with the gate-move
  change (before the lead step was written): r15a's slacks after the tree
  (+12.22 and +11.10 ps), 1,825 hold buffers (r15a 1,827), top registers
  -26.6 to +50.1 ps from their mean of 719.9 ps, 29.8 ps after the
  partitions' registers, so the lead step adds nothing there.
- r16t's top then ran on from that tree with 605aee6's scripts, under
  ``nice``: ``make top-final`` (global route and its step, detailed
  route), ``make top-eco`` and ``make top-signoff`` in the same clone::

      ECO grt port clocks at WC: port registers -20.4 to +33.0 ps from the mean
      ECO grt port clocks at BC: port registers -34.6 to +14.5 ps from the mean
      ECO grt port clocks at TC: port registers -26.8 to +20.5 ps from the mean
      ECO grt scan hops under 35 ps of hold: 2019, between clock branches: 179, delay cells: 263, left under the target: 0
      ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 19.0 ps, 0 clock pins over 60 ps at TC
      top-final: the detailed route left 0 violations
      ECO before_func func WC setup 8.3 ps, hold 36.9 ps; BC hold 5.5 ps
      top-eco: the input passes the ECO's checks in every mode, and its files are the result
      top sign-off:
        PASS  clocks  port_skew/func/SS/clk 0.02591 ns, TT 0.031877 ns, FF 0.038234 ns (at most 0.05); 0 of 70 port registers over
        PASS  slack   setup/func/SS 0.00735 ns, err_in_data[48] to u_subcarrier4/err_in_data[8]; hold 0.0055 ns (figures)
        PASS  routing, drc, lvs, ir, mutants, gatesim and the rest
        FAIL  levels  fail xpmc_subcarrier: no run of its own has judged this GDS
        FAIL  record  fail power_mw: 14.418, recorded as 383 (within 7.66)
        figures: ... cell_area_um2=2361 ... power_mw=14.418 ... setup_slack_ns=0.00735 hold_slack_ns=0.0055 ...
        SIGNOFF FAIL xpmc_top (not signed off): 27 passed; failed: levels, record

  The cell area, 2361.0 um2, lies within the record (2331.2, within 46.6).
  The two failures come from the trial's set-up: its clone holds r15b's
  partition build but not the partition's own sign-off, so ``levels``
  finds no run that judged the partition's GDS, and the power check counts
  the partitions with nothing (14.4 mW in all; its IR figures, 0.73% and
  0.52%, are low for the same reason). r16b, below, is the clean run at
  the same path length. The worst setup path is from an ``err_in`` port
  into a partition, the paths whose setup the lead costs.
- r16v, r15b's placed top with ``XPMC_TOP_REGISTER_LEAD_PS`` set to 200 in
  the clone's ``config.mk``, to see the step's guard fail: after four
  rounds (+14.7, +40.0, +65.3 and +90.6 ps) the step stopped the tree with
  ``[ERROR FLW-0968] top registers still +90.6 ps from the partitions'
  registers after 4 rounds of lead buffers``, and ``make top-cts`` failed.
  FLW-0966 (a top register's clock path that leaves the tree where no
  partition's path runs) has not been seen failing.

r16a and r16b: clean checkouts of 605aee6
-----------------------------------------

``make signoff`` in two fresh clones of 605aee6 with an empty HOME,
started side by side at 19:31 UTC on 27 December 2026, no hand step:
r16a in a path of r15a's length, r16b in a path of r15b's length. While
their partitions ran, the trials above ran beside them under ``nice``.

- Partitions. r16b's is r15b's (the same bytes in its placed, tree and
  final databases, views' mean register latencies 220.49, 171.69 and 144.31 ps, SIGNOFF
  PASS with +12.553 ps setup and +8.317 ps hold). r16a's is not r15a's,
  though the clone paths have the same length and nothing that the
  partition's flow reads changed: its floorplan database already has
  other bytes (the floorplan logs are the same line for line), its views
  read 220.20, 171.37 and 143.97 ps, and it passed its sign-off (28
  checks) with +7.684 ps setup and +10.302 ps hold. Why the bytes differ
  was not traced.
- Tree step::

      r16a  FLW-0971 partition registers at 680.8 ps (internal 220.2 ps)
            FLW-0994 top registers -38.6 to +17.5 ps from their mean of 727.1 ps after the register edit
            FLW-0967 top registers' mean 727.1 ps, +45.7 ps from the partitions' registers at 681.4 ps, after 0 rounds of lead buffers
            RSZ-0032 Inserted 1256 hold buffers.  worst slack max 12.32, min 14.59
      r16b  r16t's lines, to the figure (two rounds, lead +40.0 ps, 1,888 hold buffers)

- Global-route step: r16a's port registers -29.5 to +29.1 ps (WC), -24.0
  to +8.5 (BC), -26.8 to +16.0 (TC), WC setup 20.0 ps; r16b's r16t's
  (-20.4 to +33.0, -34.6 to +14.5, -26.8 to +20.5; 19.0 ps).
- Detailed route: 0 violations in both. ECO: both passed its checks with
  no swap and no route (WC setup 20.3 ps in r16a and 7.9 ps in r16b).
- By the scratch count of The area, the routed tops have 2309.9 um2 (r16a)
  and 2359.8 um2 (r16b) of cells.
- Flat timing PASS in both modes at both corners in both runs: r16a setup
  +18.4 ps, fast hold +8.8 ps; r16b setup +5.5 ps (``err_in_data[48]`` into
  ``u_subcarrier4``), fast hold +5.0 ps. ``checks`` and the clock report
  passed; SLVT 20.8% in both.
- r16a's top sign-off, 23:28 to 01:00::

      PASS  clocks  port_skew/func/SS/clk 0.036795 ns, TT 0.032454 ns, FF 0.02882 ns (at most 0.05); 0 of 71 port registers over
      PASS  slack   setup/func/SS 0.019518 ns, err_in_data[73] to u_subcarrier7/err_in_data[3]; hold/func/FF 0.008804 ns
      PASS  ir      drop/VDD 1.4187 %, drop/VSS 1.3413 % (at most 1.8)
      PASS  drc, lvs, routing, levels, record (19 of 19) and the rest
      figures: ... cell_area_um2=2311.1 ... power_mw=383.11 ... setup_slack_ns=0.019518 hold_slack_ns=0.008804 ...
      SIGNOFF PASS xpmc_top: 29 passed

  Idle power 11.43% (PASS) and the IR sum (2.14% worst at the sign-off's
  load, 1.69% steady, PASS) passed too, and so did its views step;
  ``make signoff`` ended at 01:09 UTC with every step passed.
- r16b's top sign-off, 23:30 to 01:03::

      PASS  clocks  port_skew/func/SS/clk 0.028822 ns, TT 0.031992 ns, FF 0.038328 ns (at most 0.05); 0 of 70 port registers over
      PASS  slack   setup/func/SS 0.00623 ns, err_in_data[48] to u_subcarrier4/err_in_data[8]; hold/func/FF 0.004973 ns
      PASS  ir      drop/VDD 1.4187 %, drop/VSS 1.3413 % (at most 1.8)
      PASS  drc, lvs, routing, levels, record (19 of 19) and the rest
      figures: ... cell_area_um2=2361 ... power_mw=383.36 ... setup_slack_ns=0.00623 hold_slack_ns=0.004973 ...
      SIGNOFF PASS xpmc_top: 29 passed

  Idle power 11.43% (PASS) and the IR sum (2.14% worst at the sign-off's
  load, 1.67% steady, PASS) passed too, and so did its views step;
  ``make signoff`` ended at 01:11 UTC with every step passed.

So at both path lengths a clean checkout of 605aee6 gave SIGNOFF PASS at
both levels, with the top's area within the record (2311.1 and 2361.0
against 2331.2, within 46.6) and port skew within 38.4 ps at every corner.

