Own checks: reset, scan shift and fixed latencies
=================================================

Three short scripts cover what the sign-off command does not: a four-state
reset simulation of the whole top, a scan shift simulation of the placed
netlists, and the fixed latencies of the architecture. ``make checks`` runs
all three (``check-reset``, ``check-scan``, ``check-latency``) and stops on the
first that fails. Each script ends in a PASS or FAIL line, and a missing tool,
file, database or report line is a FAIL. All three need Icarus Verilog 13 or
later, because the kit's cell models clock their latches and flops from the
delayed nets of their timing checks, which Icarus 12 leaves undriven.

Results on the current design
-----------------------------

The scan check read the placed databases (``3_place.odb``) of the partition
and the top. Times are wall-clock times of one run each.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
     - Fault it was seen to fail on
   * - ``check-reset``
     - no unknown or wrong output in 555 cycles
     - 1.6 s
     - ``read_valid`` of the symbol delay without its reset
   * - ``check-scan``, partition
     - 8 chains of 346 or 347 flops shift as traced
     - 54 s
     - one flop bypassed in chain 2
   * - ``check-scan``, top
     - 4 chains of 545 or 546 flops shift as traced
     - 28 s
     - one flop bypassed in chain 65
   * - ``check-latency``
     - exchange 2 cycles, error port 4 cycles, accumulate in one cycle
     - 9 s
     - exchange probes expecting 6 cycles, lms probes removed

The whole ``make checks`` took 90 s.

Four-state reset
----------------

``scripts/check_reset_fourstate.sh`` builds ``tests/reset_fourstate_tb.sv``
with the top's RTL list, our SRAM models and the kit's models of the two cells
that the RTL instantiates (``ICGx2_ASAP7_75t_R`` and ``AO22x2_ASAP7_75t_R``),
read in place from the platform. Every register and SRAM word starts unknown.
The bench asserts ``rst_n`` off the clock edge for 4 cycles, the minimum in
the interface specification (section Reset), with every valid input low and
unknown data behind it. From the fourth edge that samples ``rst_n`` low it
checks in every cycle that ``sym_out_valid``, ``sym_out_data``,
``cfg_in_ready``, ``cfg_out_valid`` and ``cfg_out_data`` are known, that no
symbol valid rises and that response data is zero while its valid is low.

After 300 idle cycles it writes PROVISION = 0xFF through the configuration
stream and runs 200 more cycles with no traffic. We added this step because a
register behind a closed root gate can keep an unknown value through reset
and show it only once its subcarrier is provisioned (the design review, item R1).

::

    idle: 300 cycles checked from the fourth reset edge, now provisioning every subcarrier
    reset 4 cycles, 555 cycles checked: 0 with an unknown output, 0 with a wrong output
    RESET FOURSTATE PASS

The fault is ``--drop-valid-reset``, which runs a copy of
``rtl/xpmc_symbol_delay.sv`` under ``build/checks/reset_fault/`` with the reset
of ``read_valid`` removed. The idle part still passes, because the datapath
gates close right after reset and hold the unknown value inside. Provisioning
lets it out::

    cycle 314: sym_out_valid xxxxxxxx cfg_in_ready 1 cfg_out_valid 0 cfg_out_data 00000000, sym_out_data unknown
    reset 4 cycles, 555 cycles checked: 1 with an unknown output, 0 with a wrong output
    RESET FOURSTATE FAIL

A shorter reset is not a usable fault. With ``--reset-cycles 3`` and even 1
the check passes, because one sampled edge already resets every register in
a zero-delay simulation. The other cycles of the minimum are for the
asynchronous phase of ``rst_n`` at the synchronizer, which this simulation
does not model.

Scan shift
----------

``scripts/scan_shift_sim.py`` writes a Verilog netlist from the newest
database in each level's results with OpenROAD, and takes the chain order that
the stitching script recorded (``scan_chains.txt`` in each level's build
folder). It fails if that file is newer than the database. For every chain it
traces the netlist from ``scan_in`` through each flop's SI and QN to
``scan_out``, following buffers and inverters, and counts the inversions. Every
SDFH flop inverts, as it has only QN. The netlist then runs in Icarus with the
kit's RVT models in shift mode (``scan_mode`` and ``scan_en`` at 1, clock on
``clk`` for the partition and on ``scan_clk`` for the top), with the LVT and
SLVT cells mapped to their RVT twins in a copy under ``build/checks/``. Random
data goes into every chain for the longest chain plus 96 cycles, and each
``scan_out`` must match it after exactly the chain length with the traced
inversion. The top's partitions are black boxes, so only its own four chains
are shifted.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops on chains
     - Chain lengths
     - Buffers on the chains
     - Output
   * - ``xpmc_subcarrier``
     - 2,770 of 2,770
     - 346 (chains 0 to 2 and 4 to 6), 347 (chains 3 and 7)
     - 4 to 45 a chain, no inverter
     - inverted on the chains of odd length, as traced
   * - ``xpmc_top``
     - 2,181 of 2,181
     - 545 (bits 64 to 66), 546 (bit 67)
     - 4 a chain, no inverter
     - inverted on the chains of odd length, as traced

::

    subcarrier: 2770 flops, 2770 of them on the 8 chains
      chain 6: 346 flops, 45 buffers, 0 inverters, non-inverting; out after 346 cycles as expected
      chain 7: 347 flops, 10 buffers, 0 inverters, inverting; out after 347 cycles as expected
    check-scan subcarrier: PASS (54 s)
      chain 67: 546 flops, 4 buffers, 0 inverters, non-inverting; out after 546 cycles as expected
    check-scan top: PASS (28 s)

The fault is ``--bypass CHAIN``. It edits a copy of the netlist so that the
flop after the middle of that chain takes its SI from the net that feeds the
middle flop, which leaves one flop out. Both the trace and the shift see it::

    fault: in_data[50]$_SDFF_PN0_/SI now takes _0116_, the scan input of in_data[54]$_SDFF_PN0_
      FAIL chain 2: the netlist lacks 1 of its 347 links, the first from in_data[54]$_SDFF_PN0_/QN to in_data[50]$_SDFF_PN0_/SI
      FAIL chain 2: data out after 345 cycles, inverted (346 flops, 10 buffers, 0 inverters, non-inverting expected)
    check-scan subcarrier: FAIL (58 s)

    fault: pwr_lower_data[58]$_SDFF_PN0_/SI now takes _01429_, the scan input of pwr_lower_data[49]$_SDFF_PN0_
      FAIL chain 65: data out after 544 cycles, not inverted (545 flops, 4 buffers, 0 inverters, inverting expected)
    check-scan top: FAIL (31 s)

Fixed latencies
---------------

``scripts/check_latency.sh`` builds the top testbench in Icarus on the RTL
and runs its ``exchange`` and ``lms`` cases. Both runs must end in
``BENCH PASS`` and print one ``LATENCY`` line for every probe in their
``probes.hex``, and at least one. The script holds every measurement to the
limit of 5 cycles itself. The tap accumulate is taken as one cycle when every
error-port measurement is exactly 4, which is the port register, the pipeline
register, the product register and the accumulate, and when the partition's
constraints hold no multicycle exception.

::

    exchange latency beyond the fine delay: worst 2 cycles (limit 5)
    error port to tap in use: worst 4 cycles (limit 5)
    tap accumulate: one cycle (error port to tap in use 4 cycles in every probe)
    check-latency: PASS

The fault is ``--fault``. It runs copies of the two cases in which the
exchange probes expect four fewer partition stages under a bench limit of 15,
and the lms probes are removed. Both bench runs pass, and the script fails::

    exchange latency beyond the fine delay: worst 6 cycles (limit 5)
      FAIL lms run printed 0 latency lines, 0 readable, for 0 probes
      FAIL exchange latency 6, limit 5
      FAIL error port to tap in use unmeasured, limit 5
      FAIL tap accumulate not shown in one cycle (error port to tap in use ? to ?)
    check-latency: FAIL, 4 failures

What is not checked
-------------------

* The scan shift ran on the placed netlists, before the clock tree and hold
  repair. It must be run again on the routed databases, which the same target
  does once they are the newest. Capture mode is not simulated.
* The top's scan check does not go through the partitions. Their chains are
  covered by the partition run, but the top's wiring of ``scan_in`` and
  ``scan_out`` bits 0 to 63 to the partition pins is not simulated.
* The reset check is a zero-delay simulation from an all-unknown start, so it
  does not judge the synchronizer's metastability or the reset's phase.
* The latencies come from RTL runs in Icarus. The accumulate being timed in one
  cycle rests on the absence of a multicycle exception, not on a timing report
  of that path, which the sign-off timing checks cover.

Checks added in the first full pass
-----------------------------------

Each of these was seen to fail on a bad input before its figures were
used.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the first full pass
     - Bad input it failed on
   * - floorplan, SRAM pins on the M4 tracks
     - passes
     - the route trial's placement, 206 to 208 pins off track on each SRAM
   * - ``make check-slvt``
     - 21.8% of 389,280 logic cells
     - the same databases with the bar at 10%
   * - ``make clock-report``
     - reported, see the run records
     - a macro clock pin pattern that matches nothing (FLW-0963)
   * - ``make flat-timing``
     - fails, see ``top_route.rst``
     - a missing netlist, and a partition SPEF with one loaded net removed
   * - ``make idle-power``
     - 3.19%
     - missing inputs, idle rows swapped for workload rows (96.95%), and a
       truncated VCD
   * - ``make ir-sum``
     - fails at 5.94%, see ``ir_first_pass.rst``
     - a missing database, a partition outline that does not match the top,
       the workload counted without the SRAMs (13% off), and a stale bump
       table
   * - bench run ``scan_mode``
     - passes at 5472041 on the RTL (``make ci-function``, ``build/mut_dev/ci``)
       and on both levels' synthesized and routed netlists of the first full
       pass (``--only gatesim``); top mutants 28 of 30 and 18 of 20
     - mutant 18, ``clk`` also on the core clock in scan mode, caught by the
       mutant check; copies of the clock mux under ``build/mut_dev/fault/``
       that never select ``scan_clk`` (cycle 278 differs from the model) or
       always add it (cycle 16 differs)
   * - ``make check-abstract``
     - passes on the routed first-pass partition (626d628, ``build/views_dev``)
     - the abstract with one pin moved, with one M5 obstruction removed, with
       one VSS strap dropped, and a missing LEF
   * - ``make ci``, one more run of a function check on ETXTBSY only
     - the clean CI trial of d47bc37 failed once on ``Text file busy`` at a
       mutant's bench start
     - a stand-in command that always fails with that message (fails after
       the second run), one that fails otherwise (fails at once), and one that
       fails with it once and then passes (passes)

Checks added for the IR sum's second load
-----------------------------------------

``make ir-sum`` now runs two loads, each at 1.25 times, and passes only when
both pass. The sign-off load is the sign-off's power table with the SRAMs'
specified power added to their model's, as before. The steady load takes each
copy's and the top's instance tables of the idle check's workload window
(cycles 600 to 1,100) and puts every SRAM at exactly its specified 3 or 4 mW.
Both were tried on the second-pass partition (``build/p3/xpmc_subcarrier``)
with the first pass's routed top, its first-pass bump sources and the steady
tables of ``make idle-power`` on those two databases, all in
``build/irload_dev``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input it failed on
   * - steady tables present, one for each copy and the top
     - a power folder without the table of ``u_subcarrier7``
       ("missing input")
   * - steady tables made from the databases that the sum reads
     - a power folder whose partition database is the first pass's
       ("is not build/p3/...")
   * - the sum passes only when both loads pass
     - the run above itself, where the steady load passed (worst 2.87%) and
       the sign-off load failed on the first pass's top grid (5.46%), so the
       sum failed ("FAIL, load signoff")

Third pass
----------

``make checks`` on the partition with M4 pads (build/p4/xpmc_subcarrier) and
the top's third pass (build/p4/xpmc_top) first failed in the scan check at
the top::

    FAIL chain 65: the netlist lacks 1 of its 548 links, the first from top_rsp_rdata[16]$_SDFF_PN0_/QN to partition_enable[6]$_SDFF_PN0_/SI
    FAIL chain 66: the netlist lacks 2 of its 548 links, ...
    FAIL chain 67: the netlist lacks 1 of its 548 links, the first from scan_in[67] to partition_rst_n[0]$_DFF_P_/SI

The shift simulation of the same chains passed (each out after 547 cycles as
expected). The link trace searched at most 12 repeaters deep, and the third
pass's hold repair strings more than that ahead of the far registers that now
have clock buffers of their own. With a depth of 64 the check passes, and it
counts 292 and 371 buffers on chains 65 and 66 (280 and 344 before)::

    check-scan subcarrier: PASS (97 s)
    check-scan top: PASS (57 s)
    RESET FOURSTATE PASS
    check-latency: PASS

A link that is really missing still fails, as the bad inputs above show; the
deeper search was not run on them again.
