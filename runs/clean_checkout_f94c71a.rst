Clean-checkout make signoff of f94c71a (r13c), as far as it had run at this record
===================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of f94c71a at
/var/cache/xpmc/r13c (build/ an empty folder inside it) with an empty HOME,
started 06:58 UTC on 26 December 2026 on 15 cores. Beside it ran, at lower
priority, trial frt3 and its sign-off (``runs/top_eco.rst``) and one CI
trial. No step was stopped or run again by hand. The run had not ended at
this record; it is kept in /var/cache/xpmc/r13c.

f94c71a carries, against the run of 6129564 (``runs/clean_checkout_6129564.rst``):
the ECO's port-register swaps at every corner (7af6bcb), delay cells for
scan hops between clock-gate branches at the global route (1520ab6), the
post-route round's full route and the swaps after a round, ``top-final``'s
check of the route's violations (01b862d), and the M7 bands inside the
partitions' edges (f94c71a).

Steps so far (UTC)::

    subcarrier-final    06:58 - 08:10  exit 0
    subcarrier-views    08:10 - 08:15  exit 0
    subcarrier-signoff  08:10 - 08:28  exit 0   SIGNOFF PASS
    top-final           08:15 - 09:40  exit 0
    top-eco             09:40 - 10:03  exit 0   (swaps, no route)
    top-bumps           10:03 - 10:03  exit 0
    top-power           10:03 - 10:06  exit 0
    top-signoff, flat-timing, idle-power and the rest: started 10:03 or later

Partition
---------

::

    figures: ... setup_slack_ns=0.004413 hold_slack_ns=0.006499 ...
    SIGNOFF PASS xpmc_subcarrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The partition of r12a and r13b again (+4.41/+6.50 ps), from a clone path of
the same length (``runs/build_differences.rst``).

Top
---

Tree step and global-route step::

    [INFO FLW-0993] top registers -34.9 to +145.9 ps from their mean of 722.4 ps before the register edit
    [INFO FLW-0994] top registers -25.5 to +108.3 ps from their mean of 723.6 ps after the register edit
    [INFO RSZ-0032] Inserted 2910 hold buffers.
    [INFO FLW-0973] M7 blocked within 0.5 um of the edges of 8 partitions
    ECO grt port clocks: 0 buffers; port registers now -19.7 to +28.1 ps from the mean of 745.5 ps
    ECO grt scan hops under 35 ps of hold: 2015, between clock branches: 197, delay cells: 304, left under the target: 0
    ECO grt func after repair: 1 endpoints under 0 ps of hold, WC setup 20.0 ps, 0 clock pins over 60 ps at TC

Detailed route: violations by iteration 4,935, 493, 223, 2, 2, 0::

    top-final: the detailed route left 0 violations (build/xpmc_top/reports/asap7/xpmc_top/base/5_route_drc.rpt)

The ECO's check of the routed top::

    ECO before_func func WC setup -11.9 ps, hold 31.9 ps
    ECO before_func func BC setup 206.9 ps, hold -1.8 ps
    ECO before_func func endpoints under the 5 ps hold margin: 28, under 0: 3
    ECO before_func func port registers -34.6 to +15.5 ps from the mean of 705.2 ps
    ECO FAIL before_func: func setup at WC is -11.9 ps, under the 5 ps margin
    ECO FAIL before_func: func has 15 endpoints under 3 ps of hold
    ECO before_func_BC func BC port registers -36.0 to +11.0 ps from the mean of 443.5 ps
    ECO before_func_TC func TC port registers -36.1 to +10.9 ps from the mean of 538.0 ps

One endpoint failed setup, ``u_subcarrier4/scan_in[7]`` (-11.90 ps); the
next read +24.06 ps. The global-route step had read 20.0 ps at the slow
corner, so this top lost 31.9 ps from the global route to the routed top,
against the 11.7 ps that the specification's stage targets were derived
from (doc/specification.rst, "Stage targets"). The path was not traced at
this record. It is a scan input of the partition that the release run's
flat timing also missed on (``scan_in[39]`` into ``u_subcarrier4``,
``runs/flat_model_edge.rst``). The swaps then ran, the setup branch on a
top that failed on setup by itself for the first time in a full run::

    ECO swap_func func endpoints under the 10 ps setup target: 1
    ECO swap_func func swap endpoint u_subcarrier4/scan_in[7]: setup -11.90 -> 10.66 ps
    ECO swap_func func after setup swaps: WC setup 10.7 ps, BC hold -1.8 ps
    ECO swap_func func swap output scan_out[67]: slew 324.1 -> 316.1 ps
    ECO swap_func func swaps: 31, 0 endpoints under 0 ps of hold, WC setup 10.7 ps
    ECO swap_shift shift swaps: 0, 0 endpoints under 0 ps of hold, WC setup 6110.9 ps

The ECO's check after the swaps passed in both modes and at every corner,
and ``top-eco`` exited 0 at 10:03 without a route::

    ECO after_func func WC setup 10.7 ps, hold 31.9 ps
    ECO after_func func BC setup 206.9 ps, hold 4.9 ps
    ECO after_func func endpoints under the 5 ps hold margin: 2, under 0: 0
    ECO after_func func port registers -34.6 to +15.5 ps from the mean of 705.2 ps
    ECO after_func_BC func BC port registers -36.0 to +11.0 ps from the mean of 443.5 ps
    ECO after_func_TC func TC port registers -36.1 to +10.9 ps from the mean of 538.0 ps

The top's sign-off started at 10:03 and had not ended at this record. Own
scripts that had ended::

    checks              10:06 - 10:09  exit 0   checks: all passed
    check-slvt          10:09 - 10:09  exit 0   SLVT share 22.8% of 387954 cells, at most 35%
    clock-report        10:09 - 10:13  exit 0

Flat timing had passed three of its four sessions at 10:29 (the fast
corner's shift session was running)::

    FLAT func slow setup wns_ps 11.0 tns_ps 0.0 failing 0
    FLAT func slow boundary_in_setup wns_ps 11.0 clock_skew_ps -605.3 from scan_in[39] to u_subcarrier4/u_phase/aggregate[0][12]$_SDFF_PN0_/SI
    FLAT func slow verdict PASS
    FLAT func fast hold wns_ps 3.8 tns_ps 0.0 failing 0
    FLAT shift slow verdict PASS

The top's sign-off had passed, by 10:29, every check that had ended,
``routing``, ``lvs`` and ``ir`` among them; ``drc`` and the rest were
running.
