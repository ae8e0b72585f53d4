Ironstone-XPMC design review
============================

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards. Only faults
that could be shown with a failing case were kept. The fixes are now part of
Ironstone-XPMC specification and Ironstone-XPMC interface. Items R13 to R17
came from a second pass over the specification, and later changes to the
architecture get the same review. Items R18 to R20 came from the review of
the second-pass power grid, which is described after the table.

A serious item gives wrong data or misses a sign-off target in normal
operation. A moderate one does so at a limit, after an error or across a mode
change, or puts a budget at risk. Status is "in place" when the fix is made
and the covering run passes on the current design, and "open" when the fix
or its covering run is still missing, with the reason in the row. Every
bench run named below passed in both levels' sign-off runs of the
clean-checkout ``make signoff`` of b71b539, in the bench check on the frozen
RTL and in the gate-level simulation of the routed netlists, and the
four-state reset check passed in the same run
(``runs/clean_checkout_b71b539.rst``). The results are kept in the run
records, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 14 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Power-up with ``rst_n`` low for 100 cycles and every subcarrier
       unprovisioned. Each datapath gate closes one edge after its reset
       arrives, so gated valid bits and pointers keep their random start
       values, and after a scan test the loaded state survives reset.
     - serious
     - Every root gate, in the partitions and at the top, is open while its
       reset is asserted, and the minimum reset length counts on it.
     - bench run reset_min (random start values), and the four-state reset
       check (an unknown start, as after a scan load)
     - in place
   * - R2
     - Subcarrier 3 is unprovisioned in mid-traffic. Its gates close with
       ``sym_out_valid`` and ``pwr_out_valid`` held at 1, so carrier recovery,
       the neighbors' filters and the aggregate see the last sample for ever,
       and on re-provisioning up to 69 stale vectors leave as valid.
     - serious
     - The partition drains for 80 cycles with valid low before its gates
       close, its outputs stay invalid until real vectors arrive, and an
       unprovisioned source counts as a band edge in the links and the
       aggregate.
     - bench run provision
     - in place
   * - R3
     - In the case of R2 the taps, on the ungated branch, keep adding the
       LMS product frozen on the gated branch, and one tap climbs to +32,767.
     - serious
     - The LMS pipeline runs on the ungated branch with the taps, and a tap
       update is taken only while the enable register on that branch is 1.
     - bench run provision, with every tap read back
     - in place
   * - R4
     - The LMS product and the rotation start at an SRAM output. The history
       path is 240 ps of derated clock to output, bit selection, about 40 um
       of wire, a 10 x 12 multiply and the step shift, about 1,200 ps. The
       symbol SRAM into the rotation multipliers is about 1,015 ps.
     - serious
     - The history is read two cycles ahead and registered, the shift moves
       into the accumulate stage, and the symbol SRAM output is registered.
       About 640 ps of margin is left (estimate).
     - placed timing at the slow corner with ideal clocks: +558 ps from the
       history SRAM and +577 ps from the symbol SRAM
       (``runs/subcarrier_placement.rst``). The partition's sign-off in the
       clean-checkout run of b71b539 passed setup at the slow corner with
       extracted parasitics, +3.07 ps worst over every path. Both are
       estimates, on the typical SRAM view with 10% derate
     - in place
   * - R5
     - Reset takes four edges to assert, not two. ``cfg_in_ready`` still
       takes a word at the third edge, when the decoder is reset, so that
       packet gets no response and the host cannot tell.
     - moderate
     - Top registers reset at the third edge and partitions at the fourth,
       ``cfg_in_ready`` is forced low by the synchronized reset, and a packet
       cut by reset is stated to get no response.
     - bench run reset_mid
     - in place
   * - R6
     - The rotation index is on upper tap 1 when a configuration write to
       upper tap 1 lands at the same edge. One write
       is lost, and which one is not defined.
     - moderate
     - The configuration write wins and that cycle's update is dropped.
     - bench run lms
     - in place
   * - R7
     - An undefined opcode has no known length, so the next payload word is
       parsed as a header, and a truncated packet shifts every later packet
       by one word until reset.
     - moderate
     - Every header carries a marker, a parity bit and the length in fixed
       places. A bad header gets an error response, and words are dropped
       until the next good header.
     - bench run config_errors
     - in place
   * - R8
     - DEPTH set to the exchange latency plus half the filter span plus the
       walk-off (4 at f = 0, ``TAPS`` = 4, no walk-off) rotates each vector
       by neighbor powers from 6 to 9 vectors earlier, so the filters never
       see the symbols that interact with it.
     - moderate
     - DEPTH = 10 + f + c + w, derived from the final pipeline, with a reset
       value of 10 + floor(TAPS/2).
     - bench run exchange, a single-vector impulse at fine delays 0 and 7
     - in place
   * - R9
     - The 128 data bits fill both symbol SRAM words, so a valid bit carried
       beside the delay lands on the wrong vector, and unwritten words leave
       flagged valid after reset.
     - moderate
     - A 64-entry valid ring in flops, cleared by reset, is read at the same
       depth.
     - bench runs depth (gaps in ``sym_in_valid``, DEPTH 63 right after
       reset) and reset_min (traffic after reset from random registers), and
       the four-state reset check (valid ring after reset)
     - in place
   * - R10
     - With only subcarrier 3 provisioned its cross-phase is zero, yet the
       broadcast term rotates it by the FIR of its own power, and with all
       eight live the nearest powers count twice.
     - moderate
     - At each partition's spine tap the same fixed FIR on its own and
       nearest powers is subtracted from the broadcast term.
     - bench runs band_edges (aggregate term zero) and workload
     - in place
   * - R11
     - A 16 um bump square on M9 breaks the deck, which limits M8 and M9 to
       2.0 um (M9.W.5 and the LEF's MAXWIDTH) with 1.0 um between wide
       straps.
     - moderate
     - Each bump lands on the M9 straps under its footprint, with one source
       point on each strap.
     - the top's sign-off drc check on the present grid (M8 and M9 on a
       6.0 um pair period, dense M7 over the partitions), which passes on
       261 of the die's 1,302 windows in the third pass
       (``runs/top_third_pass.rst``) and in the clean-checkout run of
       b71b539. The deck has not run over the whole top grid
     - in place
   * - R12
     - At 3.3 W/mm2 over a partition and 5,000 um2 per bump and rail, the
       only measured mesh on this kit (1.3% at 1.6 W/mm2) scales to about
       5.4%, against the top's share of 1.8%.
     - moderate, serious if the first grid is sparse
     - M8 and M9 straps at 2.0 um, VDD and VSS interleaved with each rail on
       30% of each layer, and a drop run on the bare top grid with bump
       sources before the partition's M6 pins are frozen.
     - the bare top grid IR run: 1.31% VDD and 1.52% VSS at the workload
       (``runs/ir_early_bare_grid.rst``, planned power and an abstract of
       the placed partition). The top's ``ir`` check failed in the first
       full pass at 3.52% and 3.72%, and passes on the present grid: 1.39%
       VDD and 1.32% VSS against 1.8% in the fourth pass
       (``runs/top_fourth_pass.rst``), and again in the clean-checkout run
       of b71b539. All are estimates, with the SRAMs at their specified
       power
     - in place
   * - R13
     - The top's IR analysis has no true picture of partition current. With
       a timing-only partition view it sees about 10 mW instead of 240, and
       one 30 mW figure per partition spread evenly over the M6 pins misses
       the hot spot at the rotation side, where a reported top drop of 2.25%
       can really be 3.0%, or 3.75% with the partition's 0.75%, against 3%.
     - serious
     - Each partition's workload current is extracted at every M6-to-M7
       connection and applied in the top's analysis, drops are added
       location by location, and the check fails when the total current
       differs from the workload's.
     - ``make ir-sum``, which failed at 5.94% in the first full pass
       (``runs/ir_first_pass.rst``) and passes in the clean-checkout run of
       b71b539: 2.13% at worst at 1.25 times the sign-off load, every copy
       and the top's cells under 3% on both rails
       (``runs/ir_sum_instances_b71b539.rst``, estimate)
     - in place
   * - R14
     - DEPTH is raised from 12 to 40 while a subcarrier is idle. The read
       moves back to words written before it was unprovisioned, whose valid
       bits are still set, so old vectors leave as valid when it is
       provisioned again.
     - moderate
     - The 80-cycle drain writes valid low over the whole ring before the
       gates close.
     - bench run provision
     - in place
   * - R15
     - Reset cuts a write after its header, or a header is rejected, and the
       payload that follows is parsed as a header. A data word that happens
       to carry the marker and good parity is carried out as a request.
     - serious
     - Bit 31 is 1 in every header and 0 in every payload word, 32-bit data
       travels as two 16-bit payload words, and a payload word with no open
       packet is dropped without a response.
     - bench runs config_errors and reset_mid
     - in place
   * - R16
     - Errors in the LMS pipeline, or arriving while a subcarrier is
       unprovisioned, wait on the closed branch and change the taps at the
       first edges after it is provisioned again.
     - moderate
     - The error valid is cut by the enable register, and the LMS stages
       drain before the gates close.
     - bench run provision
     - in place
   * - R17
     - At DEPTH 63 the read address is the one written at the same edge, so
       the delay depends on the SRAM's read-during-write behaviour, which
       the kit's view does not define.
     - moderate
     - DEPTH 63 reads at the address used for DEPTH 62 and holds the word one
       cycle in register B. Our SRAM model returns corrupt data on any
       collision.
     - bench run depth
     - in place
   * - R18
     - The IR analyses load the sign-off's power table, which averages the
       whole 3,000-cycle bench run, including reset and the 430 cycles
       before the partitions are enabled. A partition's standard cells draw
       20.80 mW there and 25.58 mW in the steady power-virus window, while
       its SRAMs draw 24.29 mW against the specified 10. The second pass's
       worst VDD point, the rotation clock buffers at (108.1, 39.7) um in
       the partition, is a standard-cell hot spot. It reads 2.91 mV at 1.25
       times this load and about 3.6 mV at 1.25 times the virus, so there
       the target's factor of 1.25 shrinks to 1.02 to 1.07 times the virus
       current.
     - moderate
     - ``make ir-sum`` also loads each instance with its steady-window power
       (the idle check's cycles 600 to 1,100) and the SRAMs with the
       specified 3 and 4 mW only, and passes only when both loads pass. The
       specification's budget section says which load each figure uses.
     - ``make ir-sum`` with both loads, which passes in the clean-checkout
       run of b71b539 at 2.13% for the sign-off load and 1.24% for the
       steady load (``runs/clean_checkout_b71b539.rst``, estimate). The
       specification's section Budget split gives the two loads
     - in place
   * - R19
     - The global route that shows the top's symbol-bus corridors free sees
       almost none of the dense M7 over the partitions. Its M7 resource fell
       only from 674,811 to 649,669 (3.7%), although the straps and their
       0.131 um gaps leave no M7 track over 89% of each partition's width.
       So "no overflow" is no evidence, and the router can plan M7 over a
       partition where detailed routing has no track. The trial's 43 M7
       guides avoid the partitions, and so does the first pass's M7 wire by
       its run record, so no failing route has been seen.
     - moderate
     - Routing blockages on M7 over each partition between its free ends,
       in the top's floorplan, so that global route plans around the straps.
     - no run covers it, because the blockages have not been added to the
       top's floorplan. The failing case has not been seen either. Every
       top that the flow routed on the present grid ended detailed routing
       with no M7 violation, and the top of the b71b539 run passed the
       sign-off's routing and LVS checks but for a stale pending row
       (``runs/clean_checkout_b71b539.rst``). No check looks for an M7
       wire over a partition
     - open
   * - R20
     - The specification and the integration notes give about 28 mA a bump
       at 1.25 times the IR load, the mean of the array. The bumps of the
       outer rows next to the symbol SRAMs carry far more. In the sum with
       the second-pass grids the bumps range from 14.5 to 45.8 mA, and the
       worst VSS bump (x = 70.03 um, y = 28.56 um) and VDD bump
       (x = 520.03 um, y = 28.56 um) carry 45.8 and 42.9 mA, 1.7 and 1.6
       times the mean. A package or bump sized for 28 mA is overloaded.
     - moderate
     - ``make ir-sum`` lists each bump's current, and both documents give
       the largest current a bump and where it lies.
     - ``make ir-sum``, which adds the source points of each bump and fails
       on a point outside exactly one footprint of its rail. It was seen to
       fail on such a point (``runs/ir_second_pass.rst``). In the
       clean-checkout run of b71b539 the largest bump carries 46.09 mA
       (VSS, at the bump above) against a mean of 27.97 mA, and in the
       third pass the largest VDD bump 43.27 mA
       (``runs/top_third_pass.rst``). Both are estimates
     - in place

Second-pass power grid
----------------------

The second-pass grid (partition flow of 7e72723, top grid of 45e8f78, bump
sources of 1363cd9) and the IR scripts at 1acd3b6 were checked against the
requirements, the locked limits, the specification's sections Power grid
and IR drop and Budget split, and the kit's technology LEF and DRC deck.
Each check below was run or read as its row says, and those that found no
fault are listed with their result. The drop figures rest on the SRAMs' specified
power and on the first pass's placed top, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Check
     - Result
     - Run or source
   * - Widths and spacings against the LEF and the deck
     - M5 0.12 and 0.216 um (odd multiples of 24 nm), M7 0.544 um (in the
       LEF's width table) with 0.131 um gaps (72 nm needed), M8 and M9
       2.0 um (the widest allowed) with 1.0 um gaps (1.0 um needed)
     - the second pass's routed partition and top floorplan (build/p3),
       read
   * - Cut spacings
     - V4 and V5 34 nm (33 nm in the deck, 34 nm in the LEF), V6 and V7
       46 nm (45 nm in the deck, 46 nm in the LEF for V7), V8 74 nm (57 nm)
     - the same
   * - The deck on the top grid's M5 to M9
     - in three windows (the west end of the upper row, the channel between
       the first two columns of partitions, the east end of the lower row)
       only V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2, which the first pass's
       grid has too, and no other marker. A bad input with two V6 cuts
       40 nm apart and M8 straps 0.9 um apart gave V6.S.1-2-3 and M8.S.8
     - build/review_dev, supply shapes of both passes' top floorplans
   * - The partition's M6 pins
     - 16 a rail, with the same coordinates in the first and the second
       pass
     - routed partitions of both passes
   * - Bump sources against the M9 straps
     - all 392 VDD and 448 VSS squares lie whole on a strap of their own
       rail and on none of the other. Columns at x = 20.03 + 50k um, rows at
       y = 28.56 + 50j um, each footprint on two or three straps that lie
       wholly under it
     - the committed sources on the top floorplan of the second pass
   * - M7 corridors for the symbol buses
     - the dense straps leave 7.73 um free at each partition's west end and
       8.33 um at its east end, in both rows. Between two partitions 24.9 um
       of M7 stays free, about 389 tracks for 269 bus wires
     - the same
   * - Resistances and supply of the IR scripts
     - equal to those of the sign-off's own IR session, layer by layer, at
       0.70 V
     - the script of the first pass's top sign-off run, read
   * - Partition drop, second pass
     - 0.33% VDD at ``clkbuf_2_3_0_rotation_clk``, 0.25% VSS at the low
       symbol SRAM, against 0.6% (trial C read 0.39% and 0.27%). The deck
       on 36 of 135 windows found only the classes of a stock block
     - sign-off run build/p3/so_part_base
   * - Sum at 1.25 times, second-pass partition and top grid
     - worst 2.10% VDD (1.82 mV partition and 12.88 mV top, at
       ``u_subcarrier3``'s low symbol SRAM) and 2.06% VSS, top cells 1.36%
       and 1.49%, current within 0.001%. The partition alone reads 2.91 and
       2.34 mV against its 5.25 mV share
     - ``make ir-sum`` in build/review_dev/sum_p3, on the first pass's
       placed top with the committed grid and its cells at default activity
   * - Current in vias
     - the largest V6 branch carries 1.42 mA. The kit has no current
       density rules and the sign-off judges none, so there is no limit to
       hold it to
     - the same

Not checked: the top's ``ir`` check and ``make ir-sum`` on the routed
second-pass top, which had not been routed at the time, a DRC run over the whole top grid
with its signal wires, and the detailed routing of the corridors (R19).
The partition's grid trials A to D name no run folder and were not repeated,
but its second pass agrees with trial C. The routed tops have since been
through the top's ``ir`` check and ``make ir-sum`` (R12, R13 and R18 above).
A DRC run over the whole top grid and a check of M7 wires over the
partitions (R19) have still not been done. The record of the top grid trials
gives the first bump column as x = 22.02 um, where the committed sources and
the specification have 20.03 um.
