Clean-checkout make signoff of 56092a1 on another machine: failed
==================================================================

``make signoff`` (no ``SIGNOFF_FLAGS``) in a fresh clone of the repository
at 56092a1, with build/ empty and an empty HOME, on another 15-core machine,
20:57 to 22:40 UTC on 25 December 2026, with nothing beside it. 56092a1 adds
only records and a test target that no step of ``make signoff`` uses to
79a8d1a, the commit of release 1.1 (``runs/release_1_1.rst``). This record
is taken from that run's step logs, its routed top's finish report, the
ECO's logs and the md5 sums of every stage output, as they were handed over
with the run; the run's own logs are not in the repository.

Result: **failed**. The partition passed; the routed top read -6.12 ps of
setup at the slow corner, the ECO's check failed on it, and the ECO's
setup-swap session stopped on signal 11. Every step that reads the ECO's
result then failed on the missing database.

Steps
-----

From the ``signoff:`` lines of the run (UTC)::

    subcarrier-final    20:57 - 21:44  exit 0   (47 min; 76 min here in release 1.1)
    subcarrier-views    21:44 - 21:47  exit 0
    subcarrier-signoff  21:44 - 21:56  exit 0   SIGNOFF PASS
    top-final           21:47 - 22:30  exit 0   (43 min; 87 min here)
    top-eco             22:30 - 22:32  exit 2   signal 11 in the setup-swap session
    top-bumps           22:32 - 22:32  exit 0
    top-signoff         22:32 - 22:37  exit 2   no ECO database
    idle-power, top-power, flat-timing, check-slvt, clock-report, ir-sum,
    views                              exit 2   no ECO database
    checks              22:32 - 22:33  exit 0

The machine ran both flows in about half the time that this build machine
takes.

Partition
---------

::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=43956 ... cell_area_um2=5738.7 wire_length_um=1.9193e+05 power_mw=45.233 period_ns=1 setup_slack_ns=0.005496 hold_slack_ns=0.008002 ...
    SIGNOFF PASS xpmc_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Views' mean register clock latency: 219.15 ps (slow), 170.02 (typical),
142.41 (fast). These are the first release run's figures (+5.50 and
+8.00 ps, 219.15 ps, ``runs/release_1_0.rst``), not the +3.07 and +5.53 ps
(219.06 ps) of the three clean-checkout runs since, on this build machine.
One commit therefore gives at least two routed partitions.

Top
---

Global-route step (``make top-port-clocks`` inside ``top-final``)::

    ECO grt port clocks: mean 719.2 ps over 2188 registers, 13 of 72 port registers late and 0 early by over 30 ps
    ECO grt port clocks: 2 registers from clknet_far_87299 to delaynet_40_clk, 55 um away, behind 3 buffers: +154.3 to -2.3 ps
    ECO grt port clocks: 6 buffers; port registers now -17.5 to +91.2 ps from the mean of 719.6 ps
    ECO grt func after repair: 0 endpoints under 0 ps of hold, WC setup 5.6 ps, 0 clock pins over 60 ps at TC

Release 1.1's run read 10.0 ps there, with port registers -29.0 to
+47.9 ps from a mean of 755.8 ps. The step left a port register 91.2 ps
late and did not fail.

Routed top, the flow's finish report (slow corner)::

    worst slack max -6.12
    Startpoint: u_config_decoder.word[26]$_SDFF_PN0_
    Endpoint: partition_req_valid[3]$_SDFF_PN0_
                                     -6.12   slack (VIOLATED)

The path carries nine hold buffers (about 240 ps), and its capture clock
passes twelve delay buffers (``delaybuf_53_clk`` to ``delaybuf_64_clk``,
about 270 ps) before the register tree. The same report gives the setup
skew between a port register and a partition clock pin::

    784.07 source latency partition_req_valid[0]$_SDFF_PN0_/CLK ^
   -366.86 target latency u_subcarrier0/clk ^

ECO
---

::

    ECO before_func func WC setup -6.1 ps, hold 31.3 ps
    ECO before_func func BC setup 226.7 ps, hold 7.5 ps
    ECO before_func func port registers -8.0 to +39.0 ps from the mean of 676.6 ps
    ECO FAIL before_func: func setup at WC is -6.1 ps, under the 5 ps margin
    top-eco: the input fails on slow-corner setup, hold, slew or port registers alone: threshold-voltage swaps, with no route
    ECO swap_func func endpoints under the 10 ps setup target: 1
    Signal 11 received
     2# sta::Properties::getProperty(sta::Path*, std::basic_string_view<char, std::char_traits<char> >) in /usr/local/bin/openroad.bin
    top-eco: swap_func failed, see <checkout>/build/xpmc_top/logs/asap7/xpmc_top/eco/eco_swap_func.log

The setup-swap branch had never run on a routed top with a setup endpoint
under its target: every earlier routed top read 10 ps or more.

What it showed
--------------

* Release 1.1's ``make signoff`` did not repeat from a clean checkout on
  another machine.
* The partition has at least two outcomes from one commit.
* The top's global-route and routed setup moved by 16 to 29 ps between
  runs; the flow had no margin for that, and relied on an ECO branch that
  had never run.
* The global-route clock edit of the port registers can leave a register far
  outside its window without failing.
