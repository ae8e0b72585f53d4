Ironstone-XPMC integration notes
================================

To the chip, Ironstone-XPMC is one hard macro of 615.67 x 207.12 um that sits
between the equalizer and carrier recovery of the eight subcarriers. It takes
one vector of four symbols per subcarrier in every cycle of a 1.0 GHz clock,
rotates it and passes it on, and takes back each subcarrier's phase error.
Configuration travels in packets on a 32-bit valid/ready stream. Apart from
those streams the block needs a clock, a reset, the scan controls and its
supply bumps.

The die is larger than the 530 x 180 um first planned, because the
partitions came out larger (Ironstone-XPMC specification, sections Sizes and
Top and die). The die is derived from the partition's abstract, so it is
final only once that abstract is handed off.

The ports, registers and cycle timing are given in Ironstone-XPMC interface.
The structure and the derivation of the figures below are in Ironstone-XPMC
specification. The design is not signed off yet, and the figures here come
from the first full pass unless a run says otherwise (see `Known misses and
estimates`_).

Ports and budgets
-----------------

Every port is timed against ``clk`` in functional mode and against
``scan_clk`` in shift mode. The budgets below are what the chip may use
outside the block, measured from the mean clock arrival at the block's
registers. Minimum delays are 0. The block assumes ``BUFx2_ASAP7_75t_R``
drivers and 5 fF loads on every port, clocks included.

=========================================  ============================  ========  ===========
Ports                                      Die edge                      Pins      Budget (ps)
=========================================  ============================  ========  ===========
``sym_in_data``, ``sym_in_valid``          north (0 to 3), south (4 to   8 x 129   450 input
                                           7), over each partition's
                                           west end
``sym_out_data``, ``sym_out_valid``        as above, over the east end   8 x 129   400 output
``err_in_data``, ``err_in_valid``          as above, over the east end   8 x 11    550 input
``cfg_in_*``, ``cfg_out_*``                west, at the spine            68        350 each way
``clk``, ``scan_clk``, ``rst_n``           west, at the spine            3
``scan_in``, ``scan_out``                  west, at the spine            136       100 each way,
                                                                                   func
``scan_mode``, ``scan_en``                 west, at the spine            2
=========================================  ============================  ========  ===========

In shift mode every port has 3,000 ps each way. In functional mode the
tester holds ``scan_in`` steady, and the 100 ps only keeps those ports
constrained. ``scan_mode`` and ``scan_en`` are constants in each mode and
have no budget, and ``rst_n`` is synchronized inside the block (see
`Reset`_).

The error budget is the widest because carrier recovery sits across the die.
Slice i of each bus belongs to subcarrier i, and its pins lie over partition
i, so the symbol buses of neighboring subcarriers never cross. The outer edge
is north for subcarriers 0 to 3 and south for 4 to 7. The pins sit on the die
edge and reach 0.24 um into it, on M5 every 0.192 um along the north and
south edges and on M4 every 0.096 um on the west edge.

The symbol and error streams have no backpressure. Carrier recovery must take
``sym_out`` in every cycle in which its valid is high. The configuration
streams follow valid and ready in both directions, and the decoder takes at
most one word every two cycles. With ``cfg_out_ready`` held high a write
packet takes 12 cycles from its header to the next header, and a read 10.

Clocks and modes
----------------

=======  =============  ===========  ==================================
Mode     ``scan_mode``  ``scan_en``  Clock of every register
=======  =============  ===========  ==================================
func     0              0            ``clk``, 1.0 GHz
shift    1              1            ``scan_clk``, 100 MHz
=======  =============  ===========  ==================================

``clk`` and ``scan_clk`` are asynchronous to each other. The block's
constraints carry 30 ps of setup and 8 ps of hold uncertainty on both, and
these must cover the jitter of the clocks that the chip delivers at the pins.
Both clocks reach every register through the clock mux at the west end of
the spine, and one tree runs from there along the spine to the top's
registers and to each partition's ``clk`` pin.

Clock latency
~~~~~~~~~~~~~

The top level has no timing model. The chip times the block from its
netlist, parasitics and constraints (see `Hand-off views`_), in which every
port budget is an input or output delay on one register clock pin of the
block (``-reference_pin``), the one whose arrival lies nearest the mean over
the top's registers. The chip's analysis adds that pin's latency to the
budget, so the chip's symbol and error interfaces should be balanced to the
insertion delay below.

The first full pass gave these insertion delays from the ``clk`` pin, with
the constraints' ``BUFx2_ASAP7_75t_R`` driving it (``make flat-timing`` at
f312e3d on both routed levels with every partition copy's parasitics, func
mode). All figures are in ps.

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow corner
     - Fast corner
   * - the top's own (2,181)
     - 691 to 895, mean 784
     - 439 to 560, mean 498
   * - each partition (2,773 with its SRAMs)
     - 692 to 891, means 771 to 806
     - 441 to 593, means 493 to 532

The second pass puts a buffer at each partition's ``clk`` pin and builds a
tree for ``scan_clk`` (run record "Top timing fixes ahead of the rebuild"),
so these figures will move. On the third pass ``make clock-report`` reads
the top's registers at 273 to 513 ps (mean 417 ps) and the partition clock
pins 1.2 to 35.1 ps after that mean; the table has not been redone.

Reset
-----

``rst_n`` is active low and may be asserted and released at any time, since
the block synchronizes it. It must stay low, with ``clk`` running, for at
least **4 cycles of clk** (Ironstone-XPMC interface, section Reset). Two
cycles make sure that the first synchronizer flop takes it low at one edge
whatever its phase, and the other two are margin. The top's registers reset
at the third edge of ``clk`` and the partitions at the fourth. The block has
no other reset input. From the second pass on, each partition's reset comes
from a register of its own in the top, placed at the partition's ``rst_n``
pin.

``rst_n`` has no input delay. The constraints bound the wire from the pin to
the first synchronizer flop to one cycle of the mode's clock (1,000 ps in
func, 10,000 ps in shift) and have no hold check on it, so the chip may drive
it from any clock or from none.

While the block is in reset every valid output is low, ``cfg_in_ready`` is
low, and symbols and errors are dropped. A configuration packet cut by reset
gets no response, and any of its words that arrive after reset are dropped,
so the host should restart its transaction from a new header. After release
``cfg_in_ready`` rises by itself three cycles after the first edge of ``clk``
that samples ``rst_n`` high, once every level is out of reset. Every
subcarrier comes out of reset unprovisioned, with the register values listed
in Ironstone-XPMC interface, sections Top registers and Partition registers.

Bring-up
--------

A normal start after reset looks like this. The example words use tags 0 to
4 (any tag will do) and already carry their parity bit.

#. Read the ID register to check the path. The request is the single header
   ``0xD9008000``. The response is ``0xD8208000`` with payload words
   ``0x00004D43`` and ``0x00005850``.
#. For each subcarrier, write CONTROL with the depth for its walk-off and MU,
   and LOOP_DELAY with D = L + 11, where L is the carrier recovery delay from
   ``sym_out`` to ``err_in`` (Ironstone-XPMC specification, sections Symbol
   delay depth and LMS loop delay). For subcarrier 0 at DEPTH 14 and MU 8,
   the header ``0xD8210000`` is followed by ``0x0000080E`` and
   ``0x00000000``. For L = 20, LOOP_DELAY 31 is ``0xD0220001``, ``0x0000001F``,
   ``0x00000000``.
#. Write the fine delays of the links in DELAY_UP and DELAY_DOWN, and any
   starting taps.
#. Write PROVISION with one bit per subcarrier in service. All eight is
   ``0xD0238001``, ``0x000000FF``, ``0x00000000``.
#. Set LMS_ENABLE in each CONTROL once carrier recovery has locked. For
   subcarrier 0 that is ``0xD8240000``, ``0x0000080E``, ``0x00000001``.

A successful write gets a response header with length 0, for example
``0xD0010000`` for the CONTROL write above.

To change DEPTH, unprovision the subcarrier, wait until bit 1 of its STATUS
reads 0 (its gates have closed after the 80-cycle drain), write CONTROL and
provision it again. A change made earlier, while the drain still runs, can
let old vectors leave with valid high. The fine delays take effect at once
and are best changed the same way.

Idle control
------------

Each subcarrier is switched on and off by its bit in PROVISION (top register
0x01). A write reaches the partition two cycles after the edge that takes it
(Ironstone-XPMC interface, section Enable). While a subcarrier is
unprovisioned its symbols and errors are dropped, its ``sym_out_valid`` is
low, and its power counts as zero in the links and the aggregate, as at a
band edge.

When its bit is cleared the partition drains for 80 cycles with valid low and
then closes the clock gates at the roots of its datapath. Bit 1 of its STATUS
reads 0 once they are closed. The top's exchange and aggregate gate closes
32 cycles after the last subcarrier is unprovisioned, and then only the
configuration path runs. When the bit is set again the gates open at the next
edge, and ``sym_out_valid`` stays low until the first new vector has passed
the symbol delay.

The idle check measured standard-cell power with no subcarrier provisioned
against the power virus (``make idle-power`` at 361a118 on the netlists and
parasitics of the first full pass, typical corner):

===============================================  ==================
Run of the testbench                             Standard cells
===============================================  ==================
workload, cycles 600 to 1,100, all busy          221.6 mW
idle, configuration traffic only                 6.95 mW, 3.13%
===============================================  ==================

The limit is 14% of the full load. The SRAMs are not in these figures, since
the limit counts standard cells only, and their idle power is not measured.

Scan
----

Full scan covers every flop of the block. Shift runs on ``scan_clk`` with
``scan_mode`` and ``scan_en`` at 1. ``scan_mode`` puts every register on
``scan_clk`` through the clock mux, and ``scan_en`` is both the shift enable
of every scan flop and the test enable of every clock gate, so every gate is
open while shifting. Each chain goes from a ``scan_in`` bit to the
``scan_out`` bit of the same index.

=============================  =====================  ==================================
Bits of the scan ports         Chains                 Flops a chain
=============================  =====================  ==================================
8i to 8i + 7                   8 of partition i       346, and 347 on chains 3 and 7
                                                      of each partition
64 to 67                       4 of the top           545, and 546 on chain 67
=============================  =====================  ==================================

The chain lengths come from the scan shift check on the placed netlists of
the first full pass (run record "Own checks: reset, scan shift and fixed
latencies"). The top's netlist of the second pass holds eight reset
registers for the partitions where the first had one, so its chain lengths
may differ, and they have not been measured yet. The longest chain sets the
load time, about 5.5 us at 100 MHz.

The scan flops have only an inverted output and the chains hold no inverter,
so each chain with an odd number of flops inverts its data. The order and
inversion must be taken from the netlist. Each level's flow records its
chain order in ``scan_chains.txt`` in its build folder, which ``make views``
does not copy. The top's four chains are stitched after placement on bits
that the RTL leaves open, so the RTL alone holds only the partition chains.

The clock mux is an AND-OR cell and not a glitch-free switch. Change
``scan_mode`` only while both clocks are stopped, and hold it and
``scan_en`` at 0 in functional operation. A functional reset must follow
every scan test.

Only shift is constrained and simulated. The project has no constraints for
capture (``scan_mode`` 1, ``scan_en`` 0) and does not simulate it. The
partitions' chains are simulated in the partition alone, and the top's
wiring of bits 0 to 63 to the partition pins is not simulated.

Power pins and bumps
--------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. It takes them
only from bumps that land on its own M9 straps, and its GDS holds the whole
grid from there down to the cells. This is the grid of the second pass (top
flow of 45e8f78 and 1363cd9, partition flow of 7e72723). The first full pass
had sparser M7 and M5 straps and its M9 on a 6.666 um pair period.

=============  ==========  ============  ===========================================
Layer          Width (um)  One rail      Where
                           every (um)
=============  ==========  ============  ===========================================
M9, vertical   2.0         6.0           whole die, VDD centered at x = 2.03 + 6k um
                                         and VSS 3 um further east
M8             2.0         6.0           whole die
M7, vertical   0.544       1.35          over each partition, from 7.7 um inside
                                         its west edge to 8.3 um inside its east
                                         edge, 93 straps a rail
M7             0.544       10.8          spine, channels and partition ends
M6             0.288       5.4           each partition's power pins, 16 a rail,
                                         VSS and VDD 0.384 um apart
=============  ==========  ============  ===========================================

All positions are from the die's lower left corner. Each partition takes its
supply only on its M6 pins, and the top crosses every one of them with M7 every
1.35 um for each rail. The partition's drop figures rest on that feed, so a
top built elsewhere around the partition abstract must feed those pins at
least as densely.

The bumps are the chip's, but the block's IR figures assume exactly this
array:

=========================  ==================================================
Item                       Value
=========================  ==================================================
Pitch                      50 um, VDD and VSS in a checkerboard
Array                      4 rows of 12, 24 bumps a rail
Columns                    x = 20.03 + 50k um, k = 0 to 11
Rows                       y = 28.56 + 50j um, j = 0 to 3
Rail                       VDD where j + k is even, VSS elsewhere
Footprint                  16 um, on the two or three M9 straps of its rail
                           beneath it
=========================  ==================================================

The columns put the symbol SRAMs of every partition, the hot spots on the
die's north and south edges, midway between a VDD and a VSS bump. The top's
sign-off configuration gives each bump's contact as seven 2.0 um squares
along every strap under its footprint. A different pitch, offset or rail
assignment needs a new IR run.

==================================================  =============  ==========================
Figure                                              Value          Run
==================================================  =============  ==========================
Standard cells at the workload                      221.6 mW       idle check, first full pass
SRAMs as specified, 3 and 4 mW a macro              80 mW          estimate
Block at the workload                               about 302 mW,  estimate
                                                    431 mA
Power that the IR analyses load                     375 mW,        both sign-off runs, first
                                                    536 mA         full pass (estimate)
Current per bump at 1.25 times that power           about 28 mA    estimate
Largest current of one bump at 1.25 times           46.0 mA        ``make ir-sum``, second
                                                                   pass (estimate)
==================================================  =============  ==========================

The mean hides the bumps next to the symbol SRAMs. Over each partition
copy, one bump of the outer row carries 1.5 to 1.6 times the mean. The
largest is the VSS bump at x = 70.03 um, y = 28.56 um (j = 0, k = 1, over
``u_subcarrier7``) with 46.0 mA, and the largest VDD bump, at
x = 520.03 um, y = 28.56 um (j = 0, k = 10, over ``u_subcarrier4``),
carries 43.3 mA. Bumps and package must be rated for these currents.

Currents are at 0.7 V. The sign-off's power check counts each SRAM twice, once
with its Liberty model's own power and once with the specified power, and it
averages the cells over the whole workload run including reset (run record
"Workload power, idle check against sign-off"). The IR figures rest on that
power.

The limit on static drop is 3% of the supply on each rail at 1.25 times the
power-virus power, with the partition's and the top's drops added at every
instance. These are the figures so far, all estimates because the SRAMs draw
their specified power:

.. list-table::
   :header-rows: 1

   * - Run
     - Top at the workload
     - Sum at 1.25 times, worst
   * - first full pass, sign-off and ``make ir-sum``
     - 3.52% VDD, 3.72% VSS
     - 5.94% VDD, 5.18% VSS
   * - second-pass top grid on the first pass's placed top, ``make
       ir-trial`` and ``make ir-sum``
     - 1.39% VDD, 1.31% VSS
     - 2.74% VDD, 2.59% VSS

The top's share is 1.8% at the workload. The sum on the second-pass grid
still used the first pass's routed partition with its old grid, whose part
(up to 6.9 mV at 1.25 times) is over the partition's 0.75%. The partition's
new grid read 0.39% on VDD and 0.27% on VSS against its 0.6% in a trial on
the first pass's routed partition (run record "Partition power grid, second
pass"). On the routed partition and the top's third pass, ``make ir-sum``
reads 2.12% at worst at 1.25 times the sign-off's load and 1.20% at 1.25
times the steady load (run record "Top, third pass").

Timing is closed at 0.63 V, which is 10% under the 0.7 V nominal, so the
supply at the bumps must stay at 0.65 V or more at the slow corner under
load, with regulator tolerance, package drop and dynamic droop all counted by
the chip.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

The block uses every layer up to M9, signals on M1 to M7 and power on M1, M2
and M5 to M9. The chip can therefore route nothing across it, and must keep
its own shapes, its power grid included, outside the outline with the deck's
spacing. The block's straps stay at least 1 um inside the outline. The SRAMs
of the kit have no layout, so the GDS holds them as empty cells, and
chip-level DRC and LVS must treat them as black boxes.

Hand-off views
--------------

``make views`` builds every view from the final routed database of each
level. The databases are make variables (``SUBCARRIER_VIEW_ODB`` and
``TOP_VIEW_ODB``), so the views follow the ECO's database once it exists.
Each netlist, SPEF and GDS is taken from beside its database. Nothing under
``build/`` is committed. The IR maps are not built here. They are committed
pictures with their own run records.

=================================  ==========================================  ========================
Partition view                     Contents                                    Written by
=================================  ==========================================  ========================
``xpmc_subcarrier.lef``            abstract: pins, M6 supply straps,           ``write_abstract_lef``
                                   obstructions over M1 to M6
``xpmc_subcarrier_CORNER.lib``     timing model for each corner                ``write_timing_model``,
                                                                               then our OCV values
``xpmc_subcarrier.v``              netlist of the routed partition             the flow's final stage
``xpmc_subcarrier_CORNER.spef``    parasitics for each corner                  the flow's final stage
``xpmc_subcarrier_MODE.sdc``       constraints for func and shift              ``write_sdc``
=================================  ==========================================  ========================

The partition's views land in ``build/xpmc_subcarrier/views`` and the top's
in ``build/xpmc_top/views``.

=================================  ==========================================  ========================
Top view                           Contents                                    Written by
=================================  ==========================================  ========================
``xpmc_top.gds``                   the top with the eight partitions merged    the flow's final stage
``xpmc_top.v``                     netlist, partitions as cells                the flow's final stage
``xpmc_top_CORNER.spef``           parasitics of the top for each corner       the flow's final stage
``xpmc_top_MODE.sdc``              constraints for func and shift              ``write_sdc``
=================================  ==========================================  ========================

The corners are slow (SS 0.63 V 100 C), typical (TT 0.7 V 25 C) and fast
(FF 0.77 V 0 C). The kit has one set of extraction rules, so the three SPEF
files of a level hold the same parasitics. Times are in ps and
capacitances in fF throughout.

The constraints are written from the project's mode SDC as read on the final
database. Its port budgets count from the mean clock arrival at the
registers, which the SDC finds at run time, so the written file names that
reference as one register clock pin, chosen at the slow corner. The
written files carry no comments, and the reason for each exception is in the
project's SDC of that mode. The partition's constraints are those of its own
sign-off, with a ``BUFx2_ASAP7_75t_R`` driver and 5 fF on every port.

Partition timing model
~~~~~~~~~~~~~~~~~~~~~~

Each corner's model is written in a session with only that corner loaded.
Its arcs start at the partition's pins, so the top supplies its own drivers,
wires and loads:

* The pin capacitances are the partition's own (0.75 fF at ``err_in_data[3]``,
  about 10 fF at ``clk``), with no port load from the SDC.
* Every setup and hold value carries the partition's own OCV (5% on cells
  and nets, 10% on the SRAMs), because the top's derates can't reach a check
  value. Clock-to-output arcs carry none, and the top's 5% applies to them
  as to any cell delay.
* The arcs are taken at fixed input edges, given below. An edge that the top
  makes slower than this at ``clk`` delays the partition's tree and makes the
  model's hold values at the inputs optimistic, by about 0.07 ps for every ps
  at the fast corner and 0.15 ps at the slow corner.
* Every input pin that reaches a register has a ``max_transition`` of
  320 ps, the kit's limit on the cells behind it, and ``clk`` has 60 ps in
  the typical model, the clock pin limit of the sign-off.

======== ================ ========= ====================== ======================
Corner   Data pin edge    clk edge  clk to registers, min  clk to registers, max
======== ================ ========= ====================== ======================
slow     16               16        192 (rise), 209 (fall)  251 (rise), 282 (fall)
typical  10               12        147, 154                197, 204
fast     7                10        121, 125                168, 172
======== ================ ========= ====================== ======================

The data pin edge is that of ``BUFx2_ASAP7_75t_R`` at the smallest load in
the kit's tables, and the clk edge that of the top's tree buffer
``BUFx24_ASAP7_75t_L`` into the clk pin, both without the driver's delay.
The latencies come from the models of the first-pass routed partition
written at commit 8310ee8. The SRAMs have only a typical timing view, so
every figure that passes through them is an estimate. No SRAM path reaches a
port, because every port is registered.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-abstract`` (run by ``make views``) reads the abstract beside the
routed partition. Every port must appear as a pin with the same direction,
layer and boxes, and no other pin may exist. The VDD and VSS pins must be
exactly the nets' M6 straps, and on every layer the extent of all wires,
special wires and cells must lie inside one obstruction on that layer.

The timing model was compared with flat timing on the first pass (runs,
record Partition views against flat timing). In the top's own analysis the
slack at every partition input then agrees with flat timing to within 2 ps
of hold at the fast corner, 4 ps of hold at the slow corner and 3 ps of
setup, where a tree leaf drives the partition's ``clk`` directly and once
the two runs' port budget references are allowed for. The reference
is the mean clock arrival over the registers that each run sees. The top's
analysis sees only the top's own registers, and flat timing sees the
partitions' registers as well, so the references differ by the top tree's
imbalance between the levels (2 to 6 ps in func and 16 to 21 ps in shift
in the first pass).

Known misses and estimates
--------------------------

The design is not signed off. The partition gives SIGNOFF PASS. The top's
third pass passes timing in both modes at every corner, slew, IR drop, DRC
on the sampled windows, LVS and the levels check, and fails the clock check
only (run record "Top, third pass"). For the chip this means:

* Seven of the top's 71 port registers, the reset copies at the partitions'
  ``rst_n`` pins among them, are clocked up to 98.9 ps after the mean of the
  port registers at the slow corner, against 50 ps. Five register clock pins
  read up to 71.2 ps of slew at the typical corner, against 60 ps. Both come
  from the flow's buffers for far clock pins and need another top pass.
* Flat timing across the levels misses func setup by 2.5 ps at two
  ``err_in`` endpoints of ``u_subcarrier3`` (slow corner), where the top's
  analysis on the partition's view reads +16.6 ps. Flat hold passes in both
  modes with 4.1 ps. Flat timing on the netlists and parasitics is the
  figure to trust at the ``err_in`` ports.
* Timing through the SRAMs rests on the kit's typical-only view, derated by
  10% at every corner, so every SRAM path is an estimate.
* The SRAMs draw their specified 3 and 4 mW, not a simulated figure. The
  sign-off's power check adds that to the Liberty model's own power (4.75 mW
  a macro at 1 GHz), so every IR figure carries each SRAM's current twice.
  Every power and IR figure here is an estimate.
* DRC passed on sampled windows only (261 of the top's 1,302 and 36 of the
  partition's 135). The kit's M4, M5, V3 and V4 rules ran on the whole
  partition GDS after the M4 pad fix of its supply vias. LVS traced the
  metal without device extraction.
* The reset check is a zero-delay simulation, so the synchronizer's
  metastability and the phase of ``rst_n`` are covered by the 4-cycle
  minimum alone, not by a run.

What the chip must provide
--------------------------

* ``clk`` at 1.0 GHz and ``scan_clk`` at 100 MHz, with jitter inside the
  uncertainty above, and both stopped while ``scan_mode`` changes.
* ``rst_n`` low for at least 4 cycles of ``clk``, with ``clk`` running, and a
  reset after every scan test.
* ``scan_mode`` and ``scan_en`` held at 0 in functional operation.
* Symbol, error and configuration signals within the budgets above, from
  drivers no weaker than ``BUFx2_ASAP7_75t_R``, and loads on the outputs of
  5 fF or less.
* A carrier recovery that takes every valid ``sym_out`` vector, returns each
  error a fixed L cycles later with L no more than 114 at ``TAPS`` = 3, and
  raises ``err_in_valid`` only for errors of valid vectors.
* A configuration host that follows valid and ready, restarts a packet cut
  by reset, programs LOOP_DELAY for its carrier recovery, and changes DEPTH
  only as described under Bring-up.
* Bumps on the 48 sites of the array under `Power pins and bumps`_, with the
  rails as given there, and a supply of at least 0.65 V at the bumps at the
  slow corner under load.
* No routing or other shape over the block on any layer, and routes that
  reach the pins from outside the outline, on M4 at the west edge and on M5
  at the north and south edges.
