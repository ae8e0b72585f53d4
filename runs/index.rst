Run records
===========

One row per run that decided something. Times are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty, and with
ideal clocks before the clock tree. Overflow and DRC count are blank where
the run did not reach global or detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - partition, TAPS 4
     - d688a4f
     - placement
     - +67
     - 0
     - 
     - 
     - 
     - 143.856 x 89.910 um core
     - `subcarrier_placement.rst`
   * - partition, TAPS 3
     - 95a3d12
     - placement
     - +52.6
     - 0
     - -7.3
     - 
     - 
     - 143.856 x 89.910 um core, 51.3%
     - `subcarrier_placement.rst`
   * - partition, TAPS 3, chains restitched
     - d7af9eb
     - placement
     - +51.8
     - 0
     - -6.4
     - 
     - 
     - 143.856 x 89.910 um core, 51.3%
     - CI log
   * - partition, TAPS 3, trial tree and route
     - 95a3d12 build
     - global route, detailed route failed
     - -6.3
     - 
     - 
     - 0
     - DRT-0255 at the symbol SRAM pins
     - as above
     - `subcarrier_route_trial.rst`
   * - top, abstract of the placed partition
     - ec681f0
     - placement
     - +31
     - 0
     - +10
     - 
     - 
     - 625.174 x 209.82 um die
     - commit message
   * - top, abstract of the placed partition
     - 5f09a3b
     - placement
     - +89.0
     - 0
     - +15.1
     - 
     - 
     - 625.174 x 209.82 um die
     - commit message
   * - top grid alone, bump sources
     - 5f09a3b
     - IR drop
     - 
     - 
     - 
     - 
     - 
     - 1.31% VDD, 1.52% VSS
     - `ir_early_bare_grid.rst`
   * - own checks
     - 14f6e01
     - reset, scan, latency
     - 
     - 
     - 
     - 
     - 
     - 
     - `checks.rst`
   * - partition, first full pass
     - 453d698
     - GDS and sign-off run
     - +7.6
     - 0
     - -1.05
     - 0
     - 0 after routing, DRC passes
     - 141.48 x 88.56 um, 53.0%
     - `subcarrier_route.rst`
   * - top, first full pass
     - f0d11f0
     - GDS and sign-off run
     - +2.1
     - 0
     - -16.9
     - 0
     - 0 after routing, DRC passes
     - 615.67 x 207.12 um
     - `top_route.rst`
   * - flat timing, first full pass
     - f312e3d
     - both routed levels, SPEF
     - -68.4
     - -1139.6
     - -24.5
     - 
     - 
     - 
     - `top_route.rst`
   * - IR drop, first full pass
     - 6f4f8e1
     - both levels and the sum
     - 
     - 
     - 
     - 
     - 
     - sum 5.94%, top 3.72%, partition 0.91%
     - `ir_first_pass.rst`
