The top's clock tree: where the skew and the hold buffers came from
===================================================================

The clean-checkout run of 56092a1 failed on a setup path between two top
registers (``u_config_decoder.word[26]`` to ``partition_req_valid[3]``)
that carried nine hold buffers, and the third run had 4,171 hold buffers
at the top where the second release run had 2,558. This record reads the
clock tree of release 1.1's routed top and tries one change to it.

The routed tree of release 1.1
------------------------------

Clock arrivals at every register clock pin and partition clock pin of
release 1.1's routed top (the ECO's result, its SPEF, the slow corner's
libraries and the partitions' slow views, ``func`` mode), with the chain of
drivers above each pin, from a scratch OpenROAD session (not committed).
Top registers by arrival, 25 ps bins::

    600-625 ps    32     700-725 ps  1256
    625-650 ps    34     725-750 ps    24
    650-675 ps    98     750-775 ps     5
    675-700 ps   734     775-800 ps     1
                         800-850 ps     4

The clock report of the same run gives the top registers 697.6 ps of mean
insertion and the partition pins 662.7 to 710.2 ps with the partitions' own
mean latency (219.1 ps at the slow corner) added.

* Trunk. ``clk`` reaches the clock mux at 84 ps; two buffers that repair put
  on the long wire to the tree's root bring it to 148 ps; the tree's levels
  reach the partition pins' own buffers at 437 to 459 ps.
* Register tree. A chain of about twenty delay buffers of about 25 ps each
  (``delaybuf_41_clk`` on) follows the mux, so that the top registers come
  out at the partitions' register latency (flow/xpmc_top/balance_tree.tcl
  takes buffers off its front until the two means agree).
* Early registers: clock gates hang from a level of the register tree
  above the leaves, and their branches are shorter. The decoder's read
  data (32 registers behind one gate) sits at 618 ps, 80 ps before the
  mean; ``u_top_regs.provision`` at 645 ps; the decoder's header at 649 ps.
* Late registers: ungated leaves of the decoder behind one more level and
  a long wire, at 756 ps (+58 ps); and the far groups that
  flow/xpmc_top/clock_tree.tcl gives buffers of their own, at 787 to
  830 ps (+90 to +130 ps): ``partition_rst_n[1]``, ``[3]``, ``[4]`` and the
  decoder's ``stage`` registers.

So the top's own registers spread over 212 ps, and a path from an early one
to a late one pays the difference in hold, and the path back in setup, with
5% of derate on the long clock paths that are not common to both ends.

Hold buffers at the tree: instances named ``hold*`` in 4_cts.odb, counted
by the pin that each chain of them ends at (scratch script), and the tree
step's hold repair at its start::

                                   release 1.1     with the register edit (exp2)
    hold* instances                4,049           2,692
      at partition sym_in_data       932             465
      at partition err_in_data        80              24
      in u_power_exchange            259             250
      in u_aggregate                 195             195
    hold repair's start            -140.8 ps, TNS -17,487 ps    -67.9 ps, TNS -6,552 ps

(The second release run's tree started its hold repair at TNS -6.3 ns.)

The change: every top register near the mean after the tree
-----------------------------------------------------------

The port registers' clock edit of the global-route step
(flow/scripts/port_clock_balance.tcl) already moved late port registers to
an earlier nearby net of their clock domain behind buffers of their own,
and put buffers in front of early ones or of their clock gate. The tree
step now runs it on every top register, on placement parasitics, with a
window of 25 ps (``XPMC_REGISTER_WINDOW_PS``), after the partitions' and the
port registers' own balancing (flow/xpmc_top/clock_tree.tcl). Three fixes
came with it:

* a move that does not bring its group nearer the mean is undone, and up to
  three nets are tried (the 56092a1 run kept moves that made three groups
  15 to 35 ps later);
* a net that clocks a partition is no candidate (the first trial moved two
  registers behind the partition clock buffer of ``u_subcarrier4``);
* on placement parasitics every edit is estimated again (the first trial
  stopped with EST-0104).

Trials from release 1.1's placed top (its partition and views), 8 threads,
in /var/cache/xpmc/exp1 (before the last two fixes) and exp2 (at 6129564)::

    [INFO FLW-0993] top registers -68.9 to +117.4 ps from their mean of 722.3 ps before the register edit
    ECO cts port clocks: mean 722.3 ps over 2188 registers, 39 of 2188 port registers late and 136 early by over 25 ps
    ECO cts port clocks: 6 registers from clknet_2_1__leaf_core_clk_regs to clknet_1_0_1_core_clk_regs, 21 um away, behind 1 buffers: +84.1 to +57.1 ps, undone
    ECO cts port clocks: 6 registers from clknet_2_1__leaf_core_clk_regs to delaynet_24_clk, 17 um away, behind 4 buffers: +84.1 to +14.8 ps
    ECO cts port clocks: 32 registers of _21174_ behind 2 buffers: -68.0 to -6.6 ps
    ECO cts port clocks: 10 late registers on clknet_1_0__leaf__11467_ (+39.3 ps) have no net of their domain within 80 um
    [INFO FLW-0994] top registers -23.6 to +37.9 ps from their mean of 724.3 ps after the register edit
    [INFO RSZ-0032] Inserted 2692 hold buffers.

Global-route step of exp2, against release 1.1's::

    exp2:  ECO grt port clocks: 1 buffers; port registers now -29.1 to +9.6 ps from the mean of 757.0 ps
    exp2:  ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 20.3 ps, 0 clock pins over 60 ps at TC
    1.1:   ECO grt port clocks: 4 buffers; port registers now -29.0 to +47.9 ps from the mean of 755.8 ps
    1.1:   ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 10.0 ps, 0 clock pins over 60 ps at TC

Not changed
-----------

The trunk to the partitions and the register tree's delay chain stay: the
partition pins at about 450 ps and the registers at about 720 ps of
insertion at the slow corner. A shorter trunk would lower both and the
latency that the integration notes ask the chip to match; it was not tried.
Two gated groups of 10 and 12 registers stay about 39 ps late, since no
earlier net of their clock gate's branch lies within 80 um. Single
registers moved to a far net sit behind up to 11 buffers of their own.

Fast hold from the global route to the routed top
-------------------------------------------------

The clean checkout of 6129564 (r12a, ``runs/clean_checkout_6129564.rst``)
met the global-route step's hold margin and then read -14.1 ps of fast hold
on the routed top, on the scan hop ``cfg_out_data[0]`` to
``u_aggregate.g_term[0].partial3[9]`` (SI). The same path read in two
fast-corner sessions of a scratch script (not committed): on the flow's
global route with its own parasitics (``5_1_grt_flow.odb``,
``5_1_grt_BC.spef``), and on the routed top before the ECO with the ECO
check's extraction::

                                        global route   routed
    launch clock at cfg_out_data[0]     393.9          364.8   ps
    data arrival at the SI pin          503.7          460.8
    capture clock at partial3[9]        487.7          473.9
    clock reconvergence pessimism       -16.3          -14.3
    slack                               +16.9          -14.1

The two clocks share the trunk up to ``clkbuf_0_core_clk``, where the
estimate erred by about the same on both (17.2 ps early, 19.2 ps late).
Below it the launch branch (the delay chain, ``clkbuf_leaf_1_core_clk``
and clock gate ``_21175_``) came out 10 ps earlier than estimated, and
the capture branch 5.5 ps later, most of it on one long net
(``delaybuf_24_clk`` to ``clkbuf_leaf_3_core_clk``: 39.6 fF estimated,
48.6 fF extracted, +14 ps). The data path's nets were smaller than
estimated (the register's output net 15.8 to 11.9 fF), 13.9 ps in all.
Every hop launched from that branch lost 28 to 29 ps of launch clock.

Over all endpoints under 40 ps (endpoints that read 15 ps or more at the
global route), routed less global: scan inputs 5th percentile -5.3 ps,
worst -31.0; data inputs -5.1 and -14.1; partition pins -21.3 and -33.2.
The same reading on trial exp2: -4.0 and -13.6, -4.2 and -12.0, -23.0 and
-28.2. The doc/specification.rst section "Stage targets" derives the step's
new target for scan hops between clock-gate branches from these figures.

Trial grtA: the global-route step at this commit's code (``make
top-port-clocks``, 4 threads) on r12a's global route, in a scratch clone::

    ECO grt scan hop u_aggregate.g_term[0].partial3[9]$_SDFF_PN0_/SI from cfg_out_data[0]$_SDFF_PN0_/QN (_21175_ to u_exchange_gate.u_icg): hold 16.9 -> 39.3 ps, 2 delay cells
    ECO grt scan hop u_aggregate.g_term[1].near[9]$_SDFF_PN0_/SI from u_config_decoder.read_data[30]$_SDFF_PN0_/QN (_21174_ to u_exchange_gate.u_icg): hold 15.4 -> 39.4 ps, 2 delay cells
    ECO grt scan hop cfg_out_data[16]$_SDFF_PN0_/SI from u_reset_sync.stage1_n$_DFF_P_/QN (u_clock_mux.u_mux to clone_1__21175_): hold 17.3 -> 40.5 ps, 2 delay cells
    ECO grt scan hops under 35 ps of hold: 2019, between clock branches: 215, delay cells: 317, left under the target: 0
    ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 20.0 ps, 0 clock pins over 60 ps at TC
    ECO grt changed cells: 453

The six scan inputs that read -3.3 to -14.1 ps routed in r12a are all
among the 215. This trial was not routed; with the same loss from the
global route it would leave ``partial3[9]`` at about +8 ps.

The first try counted no hop as crossing branches: a path's startpoint is
the launching register's output pin, not its clock pin, so every hop was
taken for one from an input port. The step now takes the clock pin of the
startpoint's cell, and stops if that cell has none.

The step's guards, seen failing in a scratch session on r12a's global
route that calls ``scan_hop_domains`` with a good hop, a hop from an
input port and two spoiled ones::

    DIAG4 good: _21175_ u_exchange_gate.u_icg
    DIAG4 port: ""
    DIAG4 bad launch: error: scan hop to u_aggregate.g_term[0].partial3[9]$_SDFF_PN0_/SI from hold9770/Y: the launching cell has no single clock pin
    DIAG4 bad capture: error: scan hop to hold9770/A: its register has no single clock pin
