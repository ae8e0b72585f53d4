Partition to GDS, first full pass
=================================

The partition went from synthesis to GDS in one ORFS run on 8 threads, from
the flow of commit 453d698 (build ``build/xpmc_subcarrier``), and then
through a full ``signoff run`` in both modes. It routes clean. Sign-off finds
four kinds of miss, listed under Open below and in ``signoff/pending``.

.. image:: pictures/subcarrier_routed.png

What changed since the route trial
----------------------------------

Detailed routing of the trial stopped on DRT-0255 in front of both symbol
SRAMs. The SRAMs' signal pins are M4 stubs at twice the M4 pitch, and the
macro placement had left them 30 nm off the M4 tracks (206 to 208 pins off
track on each SRAM), so every pin needed an off-track access and neighbours
blocked each other. The SRAMs now move down by that remainder onto the track
grid, and the floorplan check fails on any off-track pin. It was seen to
fail on the trial's placement::

    FLOORPLAN FAIL: u_symbol_delay.u_sram_high/u_macro has 206 signal pins off the M4 track grid

The other changes in this run:

- The outline was derived again from the TAPS 3 netlist: 141.48 x 88.56 um,
  53.0% at the start (the floorplan check's tolerance went back to 1 point).
- The SRAM clock pins leave their nets before the tree is built and join the
  nearest leaf of the register tree afterwards (``pre_cts.tcl``,
  ``post_cts.tcl``), instead of a macro tree balanced on its own. Clock wires
  are estimated on M5.
- The 11 error register bits are fenced 2 to 6 um in from the ``err_in``
  pins. In the trial they sat about 100 um in and the port path missed by
  6.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - clock tree and repair
     - +13.7
     - +10.0
     - 972 hold buffers
   * - global route and repair
     - +4.0
     - met, 126 more hold buffers
     - no overflow, M2 at 45%
   * - detailed route
     -
     -
     - 0 violations after 6 passes, 1 h 03 min, 0 antenna violations
   * - sign-off, slow corner, extracted
     - +7.6
     - 
     - 
   * - sign-off, fast corner, extracted
     - 
     - -1.05, one SRAM data pin
     - 

Sign-off figures (``signoff run signoff/xpmc_subcarrier.toml``, both
modes)::

    synth_cells=44846 core_area_um2=12037 cell_area_um2=5793.1 wire_length_um=1.9639e+05
    power_mw=45.091 setup_slack_ns=0.007566 hold_slack_ns=-0.001054
    SIGNOFF FAIL xpmc_subcarrier (not signed off): 21 passed; failed: rtl, structure, ir, slack, clocks, electrical, record

Bench, crossings, coverage, equivalence, mutants, gate simulation, LVS
(traced metal, no device extraction), DRC (36 of 135 windows) and routing
passed.

Our clock report (``scripts/clock_report.tcl`` with the functional SDC and
the sign-off SPEF), in ps::

    slow: insertion min 285.3 mean 308.9 max 333.0, register skew 47.7, SRAM clock pins +18 to +24 from the mean
    fast: insertion min 163.0 mean 181.6 max 203.9, register skew 40.9, SRAM clock pins +14 to +22 from the mean

These include the ``BUFx2`` driving cell that the functional SDC puts on
``clk``. The hand-off view, written without it, gives the top 187 to 246 ps
at the slow corner.

Open
----

- ``rtl``: 59 registers of the power unit differ and 42 have no partner.
  Synthesis had widened the ``square`` and ``group_sum`` arrays (16 words of
  15 bits into 4 of 60), which renamed their flops. The synthesis script now
  maps register arrays word by word first (commit e434f4c); a trial
  synthesis gives ``square[0..15][0..14]`` with the same 2,770 flops. Not yet
  taken through layout.
- ``electrical``: 56 scan enable pins (SE of flops and clock gates) have up to
  430 ps of slew against 320 after routing. The flow now repairs with a 30%
  slew margin; not yet run.
- ``slack``: fast-corner hold at ``u_symbol_delay.u_sram_low`` ``wdata_in[63]``
  misses by 1.05 ps (one endpoint of 5,725). The flow's hold margin is now
  15 ps; not yet run.
- ``clocks``: one flop clock pin has 63.5 ps of slew at the typical corner
  against 60.
- ``ir``: 0.91% on VDD and 0.71% on VSS against the partition's 0.6%, at
  ``clkload10`` near the history SRAM and at the low symbol SRAM. This is the
  first map before the hot-spot fix. The SRAM powers are the specification's
  3 and 4 mW, so the figure is an estimate.
