Top, third pass
===============

The third pass rebuilt the top from synthesis to GDS on the partition of
``subcarrier_m4_pads.rst`` (the signed-off second-pass partition with 72 nm
M4 pads, whose views are the same as the second pass's). Each of the second
pass's misses (``top_second_pass.rst``) got a fix at its cause in the flow.
Top flow of 4f6b2e0, built in build/p4/xpmc_top on 8 threads: about 30 minutes to
placement, then 78 minutes from the tree to GDS, of which 61 in detailed
routing.

.. image:: pictures/top_routed.png

The picture is the ORFS final report's routing image of this database,
scaled to 640 pixels with ImageMagick (``convert final_routing.webp.png
-resize 640x -colors 64``).

Causes and fixes
----------------

Shift-mode hold at the ``err_in`` ports. The tree builder clones a clock
gater whose sinks lie far apart, unless the gater is fixed in place, and on
the second pass it had cloned the clock mux and put the clone at the far end
of the spine. ``scan_clk`` then ran from its port past the mux to a root
buffer between mux and clone and back, about 230 ps ahead of the mux, where
``clk`` went straight to it. The sign-off gives a path launched by an input
delay no clock reconvergence credit, so in shift mode the OCV of that
detour came off the hold of every ``err_in`` path::

    scan_clk (in) ... wire7116 (x = 295 um), clkbuf_0_scan_clk (x = 368 um),
    clkbuf_1_0_1_scan_clk, u_clock_mux.u_mux (x = 198 um): launch 0.2298 ns,
    capture 0.2610 ns at the mux, clock reconvergence pessimism 0.0000

``flow/xpmc_top/pre_cts.tcl`` now fixes the mux in place before the tree
(``setPlacementStatus FIRM``). Both clock ports then reach the one mux over
the same 198 um. Setting it ``dont_touch`` instead stopped the tree builder
(ODB-0370, it must reconnect the mux inputs).

Clock pins over 60 ps at the typical corner. The 20 pins were top registers
that stand alone near the partitions (one ``partition_rst_n`` copy at each
``rst_n`` pin, the enable, drain and configuration stage registers). The
tree's leaves reached them over 60 to 140 um behind repair's wire buffers
(``wire7110``, ``wire7112``). ``flow/xpmc_top/clock_tree.tcl`` now gives each
group of register clock pins more than 40 um from their driver a buffer of
its own at the group's centre, ahead of the latency balancing::

    [INFO FLW-0989] 39 register clock pins more than 40.0 um from their driver, on 14 buffers of their own

Slew. The 15 pins were the drivers of ``cfg_req_wdata`` and similar nets,
which fan out to all eight partitions over about 460 um. The partition views
give their inputs no slew limit, so repair saw none. The flow SDC now sets
``set_max_transition 320`` on the design, and ``SLEW_MARGIN`` is 30 as in the
partition. Global route's repair then found 144 slew violations and fixed
them.

Setup and hold of one endpoint each. The flow's margins are now 10 ps of
setup and 15 ps of hold (10 and 10 before), and the ``err_in`` ports'
extra hold allowance went from 10 to 5 ps, so those ports keep the 25 ps that
they had. At 15 ps the tree stage's hold repair reached its cap of 20% of the
instances (RSZ-0060, 4,607 buffers, -49 ps left) on the first try, and the
cap is now 35%.

Flow figures
------------

=================================  ================  ================
Figure                             Second pass       Third pass
=================================  ================  ================
Hold buffers at the tree           3,781             4,753
After the tree, setup / hold       +2.44 / -4.93 ps  +12.01 / +3.28 ps
Global route overflow              0                 0
Global route, setup / hold         +0.13 ps / n.a.   +10.28 / -0.78 ps
Detailed route violations          0                 0
=================================  ================  ================

The hold figures of the flow include its own allowances (23 ps of hold
uncertainty at the partition clock pins, 5 ps more at ``err_in``, the 15 ps
margin). The -0.78 ps at global route is at ``u_subcarrier7/err_in_data[1]``,
where setup held the repair back (+2.6 ps at ``u_subcarrier6/err_in_data[0]``
with its 10 ps margin).

Sign-off
--------

``signoff run signoff/xpmc_top.toml -j 8 --record`` on this database, with
every top row taken out of ``signoff/pending`` first (58 minutes)::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          ... the deck ran on 261 of the die's 1302 windows
    PASS  levels       xpmc_subcarrier ... says PASS
    FAIL  clocks       5 of 10 items passed
        fail port_skew/func/SS/clk: 0.098927 ns (at most 0.05), partition_rst_n[0]$_DFF_P_/CLK at 0.7214, mean 0.6224; 7 of 71 port registers over
        fail slew/func/TT: 71.214 ps (at most 60), u_config_decoder.words_left[2]$_DFF_P_/CLK; 5 of 2188 pins over
    SIGNOFF FAIL xpmc_top (not signed off): 28 passed; failed: clocks

=================================  ================  ================
Figure                             Second pass       Third pass
=================================  ================  ================
Setup, slow corner                 -0.86 ps (1)      +16.6 ps
Hold, func, fast corner            -0.72 ps (1)      +4.1 ps
Hold, shift, fast corner           -7.4 ps (17)      +4.1 ps
Slew misses                        15, 473 ps        0, worst 300 ps
Clock pins over 60 ps at TT        20, 158.9 ps      5, 71.2 ps
Port register skew, slow corner    under 50 ps       98.9 ps (7 of 71)
IR drop, VDD / VSS (estimate)      1.39% / 1.31%     1.39% / 1.31%
DRC, sampled windows               M4.W.3, 1459      pass
LVS                                pass              pass
=================================  ================  ================

The worst setup is now at ``err_in_data[36]`` into ``u_subcarrier3``, and
the worst hold in both modes at ``partition_enable[6]``. The clock check is
the one miss left, and our own far-pin buffers caused the half of it that is
new. They reach each group of far registers over the same long wire as
before and add a buffer, so the reset copies at the partitions' ``rst_n``
pins and the enable registers come about 100 ps after the mean of the top's
port registers, and the port skew limit is 50 ps. Five pins still read up to
71 ps, behind buffers whose groups span nearly the 25 um allowed. The better
fix is to hang those groups on tree buffers that the latency balancing sees
(or to build them as their own clusters in the tree builder), which needs
another top pass and has not been tried.

Flat timing
-----------

``make flat-timing`` on both third-pass levels::

    FLAT func slow setup wns_ps -2.5 tns_ps -3.6 failing 2
    FLAT func slow boundary_in_setup wns_ps -2.5 clock_skew_ps -539.0 from err_in_data[36] to u_subcarrier3/u_lms/error[6]$_SDFF_PN0_/D
    FLAT func fast hold wns_ps 4.1 tns_ps 0.0 failing 0
    FLAT func fast verdict PASS
    FLAT shift slow verdict PASS
    FLAT shift fast verdict PASS

Hold now passes at both corners in both modes (-0.7 and -5.4 ps on the second
pass). The one miss is func setup at two ``err_in`` endpoints of
``u_subcarrier3``, -2.5 ps (-1.6 ps at four endpoints before). The top's own
analysis on the partition's view reads +16.6 ps for the same port, so the
view reads about 19 ps better than the flat netlist here. The difference
lies inside the partition, between its clock pin and the error register,
which the view carries as one check value; the cause has not been traced
further. The ``err_in`` window is tight from both sides: the hold
allowance at these ports buys the hold that flat timing now passes with 4 ps.

Own scripts
-----------

On the partition with M4 pads and this top, with the scripts of bd65d61:

========================  =================================================  ======
Script                    Result                                             Verdict
========================  =================================================  ======
``make checks``           reset, scan shift (8 + 4 chains), latency          pass
``make check-slvt``       22.7% of 389,409 cells, at most 35%                pass
``make clock-report``     top registers 273 to 513 ps, mean 417 ps;          report
                          partition clock pins 1.2 to 35.1 ps after it
``make idle-power``       3.29% of full load (7.27 of 220.9 mW), at most     pass
                          14%
``make ir-sum``           2.12% worst (VDD, ``u_subcarrier3``) at 1.25        pass
                          times the sign-off load, 1.20% at 1.25 times the
                          steady load (estimate)
``make flat-timing``      func slow setup -2.5 ps, all else passes           fail
``make views``            both levels' hand-off views and the abstract       pass
                          check
========================  =================================================  ======

The IR sum hardly moved from the second pass (2.11% and 1.20%), since the
grids are the same. Its largest bump currents are 43.27 mA (VDD, r0c10 over
``u_subcarrier4``) and 46.05 mA (VSS, r0c1 over ``u_subcarrier7``) at 1.25
times the sign-off load, against a mean of 27.95 mA, and 29.80 and 31.23 mA
at the steady load.
