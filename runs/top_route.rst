Top to GDS, first full pass
===========================

The top was built from synthesis to GDS on the partition's hand-off views
(one Liberty file a corner, each written in its own session from an SDC
without a driving cell), with the top flow of commit f0d11f0 on 8 threads
(build ``build/xpmc_top``), and then went through a full ``signoff run`` in
both modes. It routes clean and passes LVS. The misses are listed under Open
below and in ``signoff/pending``.

.. image:: pictures/top_routed.png

Clock tree
----------

A trial on views of the partition's clock tree stage showed two things. The
flow SDC left ``scan_en`` free, and through the partitions' scan enable trees
it read -378 ps at the core clock. ``scan_en`` is a constant in both sign-off
modes, so the flow SDC now has no setup check from it, with that reason.
The tree builder also balanced the top's registers to the partitions'
largest internal latency and put long chains of delay buffers ahead of the
register trees. ``flow/xpmc_top/balance_tree.tcl`` trims each chain that feeds
only top registers until those registers sit at the partitions' mean
register latency (the clock pin's arrival plus the middle of the view's min
and max clock tree paths). In the final run::

    [INFO FLW-0971] partition registers at 837.3 ps (internal 216.9 ps)
    [INFO FLW-0972] 1892 registers at 885.3 ps behind 4 delay buffers of 27.1 ps, 2 removed
    [INFO FLW-0973] those registers now at 835.7 ps
    [INFO FLW-0972] 46 registers at 910.1 ps behind 12 delay buffers of 27.2 ps, 3 removed
    [INFO FLW-0973] those registers now at 837.7 ps

Flat timing of the routed design (``make flat-timing``, both netlists and
every partition copy's SPEF) confirms the balance at the slow corner: the
top's registers have a mean latency of 784 ps and each partition's between
771 and 806 ps. It fails elsewhere::

    FLAT func slow setup wns_ps -68.4 tns_ps -1139.6 failing 65
    FLAT func fast hold wns_ps -24.5 tns_ps -439.7 failing 33
    FLAT shift fast hold wns_ps -13.9 tns_ps -974.0 failing 203
    FLAT shift slow verdict PASS

The setup misses all end in partitions 0, 3, 4 and 7 and start at the top's
reset copy. Synthesis merges the eight ``partition_rst_n`` registers of
``xpmc_top_regs`` into one flop, so one register reaches every partition's
reset tree. The fast functional hold misses are ``err_in`` ports into the
partitions' fenced error registers, which the top read as met through the
partition view.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - clock tree and repair
     - +3.1
     - -9.6
     - 3,107 hold buffers
   * - global route and repair
     - -6.2
     - 
     - no overflow, M7 at 1.8%
   * - detailed route
     -
     -
     - 0 violations, 1 h 01 min
   * - sign-off
     - +2.1
     - -4.1 func, -16.9 shift, fast corner
     - 

Open
----

- ``slack``: fast-corner hold misses by 4.1 ps in the functional mode (12
  endpoints, scan paths into the configuration decoder) and by 16.9 ps in
  shift mode (256 endpoints, mostly ports that feed partition pins). The
  flow repairs hold with the functional clock only, and the partition view
  keeps hold arcs on its functional inputs whatever ``scan_en`` is.
- ``electrical``: the scan clock input of the clock mux and of its clone
  from the tree builder is unbuffered, with up to 2.4 ns of slew.
- ``clocks``: 32 register clock pins are over 60 ps of slew at the typical
  corner (worst 114 ps).
- ``ir``: 3.52% on VDD and 3.72% on VSS against the top's 1.8%, at the
  partitions' spine side. This is the map before the hot-spot fix.
- ``structure`` and ``crossings`` failed on a constant response bit and on
  the partitions' constant response bits 17 to 31. Both are now listed in
  ``signoff/xpmc_top.toml`` with their reasons, and both checks pass with
  them (``signoff run --only structure,crossings``, run again on the same
  routed top).
