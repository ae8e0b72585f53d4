Ironstone-XPMC integration notes
================================

To the chip, Ironstone-XPMC is one hard macro of 615.67 x 207.12 um that sits
between the equalizer and carrier recovery of the eight subcarriers. It takes
one vector of four symbols per subcarrier in every cycle of a 1.0 GHz clock,
rotates it and passes it on, and takes back each subcarrier's phase error.
Configuration travels in packets on a 32-bit valid/ready stream. Apart from
those streams the block needs a clock, a reset, the scan controls and its
supply bumps.

Inside, eight copies of the partition ``xpmc_subcarrier`` stand in two rows
of four, and the top's own logic sits in a spine between the rows. The die is
larger than the 530 x 180 um first planned, because the partitions came out
larger (Ironstone-XPMC specification, sections Sizes and Top and die). The
ports, registers and cycle timing are given in Ironstone-XPMC interface.

The layout described here is run r14c (``runs/filter_branch_layout.rst``)
of the RTL frozen at f7d88b8, which gave SIGNOFF PASS at both levels and
passed every own script, flat timing across the levels included. It had
hand steps (the run record lists them), and no two clean-checkout runs of
one commit that both pass have been made, so builds from a clean checkout
may differ slightly from it. Each figure below
names the run that measured it, and the run records are kept under ``runs/``
in the repository. Figures that rest on the SRAMs' typical-only timing view
or on their specified power are marked as estimates.

Ports and budgets
-----------------

Every port is timed against ``clk`` in functional mode and against
``scan_clk`` in shift mode. The budgets below are what the chip may use
outside the block, counted from the clock arrival at the block's reference
register (see `Clock latency`_). Minimum delays are 0. The block assumes
``BUFx2_ASAP7_75t_R`` drivers and 5 fF loads on every port, clocks included.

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

In shift mode every data port has 3,000 ps each way. In functional mode the
tester holds ``scan_in`` steady, and the 100 ps only keeps those ports
constrained. ``scan_mode`` and ``scan_en`` are constants in each mode and
have no budget, and ``rst_n`` is synchronized inside the block (see
`Reset`_).

The error budget is the widest because carrier recovery sits across the die.
Slice i of each bus belongs to subcarrier i, and its pins lie over partition
i, so the symbol buses of neighboring subcarriers never cross. The pins sit
on the die edge and reach 0.24 um into it, on M5 every 0.192 um along the
north and south edges and on M4 every 0.096 um on the west edge.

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

In the constraints that the block hands off, every port budget is an input
or output delay on one register clock pin of the top (``-reference_pin``).
That register is the one whose clock arrives nearest the mean over the top's
registers, and it is chosen when the constraints are written. The chip's
analysis therefore starts each budget at that pin's arrival. The chip's own
registers on the symbol, error and configuration streams should be clocked at
about the same insertion delay, or the difference must come out of the
budget.

The top's sign-off in the release run measured these arrivals from the
``clk`` pin, with the constraints' ``BUFx2_ASAP7_75t_R`` driving it
(``runs/release_1_0_second_run.rst``). Each register's arrival is taken
midway between its early and late values.

========  =========================  ==========================================
Corner    Mean over the top's        Port registers (71)
          registers (ps)
========  =========================  ==========================================
slow      672.9                      all within 50 ps; worst ``cfg_out_data[7]``
                                     at -26.3 ps
typical   511.6                      worst ``cfg_out_data[7]``, -25.6 ps
fast      420.5                      worst ``cfg_out_data[7]``, -24.3 ps
========  =========================  ==========================================

The first release run's top read 623.0, 477.1 and 395.1 ps
(``runs/release_1_0.rst``) and the clean-checkout run of b71b539 668.8,
507.9 and 417.2 ps, so the figures move by up to 50 ps from one build to
the next. The chip should take them from the views it receives.
``make top-final`` makes the port registers' clock edits between the global
and the detailed route (``make top-port-clocks``).

In the partition views of the release run the
registers are clocked this long after the partition's ``clk`` pin. Each view
writes its mean beside its Liberty file (``xpmc_subcarrier_CORNER.latency``),
and the Liberty file holds the shortest and longest clock tree paths (rising
edge). The top's tree places its own registers at a partition pin's arrival
plus the slow view's mean, so that the registers of both levels share one
mean.

========  ======================  ====================
Corner    Clock tree paths (ps)   Mean over the
                                  registers (ps)
========  ======================  ====================
slow      193.5 to 258.5          219.06
typical   146.9 to 208.5          169.88
fast      120.4 to 181.3          142.24
========  ======================  ====================

The slow view of the first release run read 194.4 to 259.5 ps with a mean
of 219.15 ps (``runs/release_1_0.rst``).

Reset
-----

``rst_n`` is active low and may be asserted and released at any time, since
the block synchronizes it. It must stay low, with ``clk`` running, for at
least **4 cycles of clk** (Ironstone-XPMC interface, section Reset). Two
cycles make sure that the first synchronizer flop takes it low at one edge
whatever its phase, and the other two are margin. The top's registers reset
at the third edge of ``clk`` and the partitions at the fourth, each partition
from a reset register of its own that is placed at its ``rst_n`` pin. The
block has no other reset input, and the partitions' resets are not brought
out.

``rst_n`` has no input delay. The constraints bound the wire from the pin to
the first synchronizer flop to one cycle of the mode's clock (1,000 ps in
func, 10,000 ps in shift) and have no hold check on it, so the chip may drive
it from any clock or from none.

``cfg_in_ready`` is low from the cycle in which the synchronized reset
asserts, and symbols and errors are dropped while a partition is in reset.
Each valid output goes low at the edge at which its level's reset acts, the
third for ``cfg_out_valid`` and the fourth for the partitions' outputs, so a
response word or a vector can still leave in the cycle before that edge. A
reset cuts a response under way: words accepted up to the third edge stand,
and the rest are lost. A configuration packet cut by reset gets no response,
and any of its words that arrive after reset are dropped, so the host should
restart its transaction from a new header. After release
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
0x01). A write of PROVISION reaches the partition's enable register in cycle
A+4, where A is the edge that accepts the write's last payload word
(Ironstone-XPMC interface, sections Request timing and Enable). While a
subcarrier is unprovisioned its symbols and errors are dropped, its
``sym_out_valid`` is low, and its power counts as zero in the links and the
aggregate, as at a band edge.

When its bit is cleared the partition drains for 80 cycles with valid low and
then closes the root clock gates of its west branch (input register, power
unit and symbol delay) and its rotation. Bit 1 of its STATUS reads 0 once they
are closed. Its filter branch (neighbor filters, phase unit, power history and
LMS unit) stays on the ungated clock and follows the neighbors' power
meanwhile. The top's exchange and aggregate gate closes 32 cycles after the
last subcarrier is unprovisioned, and then only the configuration path and
the partitions' filter branches, which take zero inputs, are clocked. When the
bit is set again the gates open at the next edge, and ``sym_out_valid`` stays
low until the first new vector has passed the symbol delay.

Errors that arrive while a subcarrier is unprovisioned are dropped. An error
that arrives after it is provisioned again is taken, also the error of a
vector that left before. With LMS_ENABLE set and LOOP_DELAY at L + 11 it
updates its tap with the power that formed that vector's phase.

The idle check (``make idle-power``) simulates the testbench's idle run and
its workload on the routed netlists with their parasitics at the typical
corner, and compares the standard-cell power of the two. The limit is 14% of
the full load. The README gives the latest figure and the run that made it.

The SRAMs are left out of these figures, since the limit counts standard
cells only. Their idle power was not measured.

Scan
----

Full scan covers every flop of the block. Shift runs on ``scan_clk`` with
``scan_mode`` and ``scan_en`` at 1. ``scan_mode`` puts every register on
``scan_clk`` through the clock mux, and ``scan_en`` is both the shift enable
of every scan flop and the test enable of every clock gate, so every gate is
open while shifting. Each chain goes from a ``scan_in`` bit to the
``scan_out`` bit of the same index.

==============================  ====================  ================  ==================================
Bits of the scan ports          Chains                Flops a chain     Record
==============================  ====================  ================  ==================================
8i to 8i + 7                    8 of partition i      346, and 347 on   release run
                                                      chains 3 and 7    (``runs/release_1_0.rst``), as in
                                                                        the first full pass
                                                                        (``runs/checks.rst``)
64 to 67                        4 of the top          547               release run
                                                                        (``runs/release_1_0_second_run.rst``)
==============================  ====================  ================  ==================================

The scan shift check (``make check-scan``) passed on the partition and the
top in the release run, on the routed netlists, with these chain lengths. The longest chain sets the load time, about 5.5 us at 100 MHz.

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
grid from there down to the cells. Every build from the second pass on,
including the clean-checkout run of b71b539, has the grid below.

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

The bumps belong to the chip, but the block's IR figures assume exactly this
array, which ``make top-bumps`` lays out from the top's own M9 straps.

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

Power and bump currents
~~~~~~~~~~~~~~~~~~~~~~~

Currents are at 0.7 V. Every figure here that contains SRAM power is an
estimate, because the SRAMs draw their specified 3 and 4 mW and not a
simulated figure, and so is every bump current.

==================================================  ==============  ==================================
Figure                                              Value           Run
==================================================  ==============  ==================================
Standard cells at the workload                      221.08 mW       ``make idle-power``, release run
SRAMs at their specified power                      80 mW           specification value
Block at the workload                               about 301 mW,   the two rows above
                                                    430 mA
Power that the IR analyses load                     376.0 mW,       the top's sign-off, release run
                                                    537 mA
Mean bump current at 1.25 times that power          27.98 mA        ``make ir-sum``, release run
Largest bump current at 1.25 times, VSS             46.10 mA        the same
Largest bump current at 1.25 times, VDD             43.31 mA        the same
==================================================  ==============  ==================================

The power that the IR analyses load is higher than the workload's, because
the sign-off's power check counts each SRAM twice (its Liberty model's power
and the specified power) and averages the cells over the whole testbench run
including reset (run record ``runs/power.rst``). "Release run" here is the
second release run (``runs/release_1_0_second_run.rst``).

The mean hides the bumps next to the symbol SRAMs. Over each partition copy
one bump of the outer row carried 1.5 to 1.6 times the mean in the second
pass (``runs/ir_second_pass.rst``), and 1.55 (VDD) and 1.65 times (VSS) in
the release run. The largest is
the VSS bump at x = 70.03 um, y = 28.56 um (j = 0, k = 1, over
``u_subcarrier7``). On VDD the largest is at x = 520.03 um, y = 28.56 um
(j = 0, k = 10, over ``u_subcarrier4``). Bumps and package must be rated for
these currents, not for the mean.

IR drop
~~~~~~~

The limit on static drop is 3% of the supply on each rail at 1.25 times the
power-virus power, with the partition's and the top's drops added at every
instance. ``make ir-sum`` adds them location by location. It runs two loads,
the sign-off's power table (above) and the steady workload window with each
SRAM at exactly its specified power, and passes only when both pass. In the
release run the sign-off load gave these worst drops at 1.25 times
(``runs/ir_sum_instances_release.rst``, with the place of each), and the
steady load 1.28% at worst. The clean-checkout run of b71b539 gave the same
figures to 0.01% (``runs/ir_sum_instances_b71b539.rst``).

=====================  ==========  ==========
Instance               VDD         VSS
=====================  ==========  ==========
``u_subcarrier0``      2.06%       1.91%
``u_subcarrier1``      2.09%       1.64%
``u_subcarrier2``      1.89%       2.00%
``u_subcarrier3``      2.13%       1.57%
``u_subcarrier4``      1.79%       2.09%
``u_subcarrier5``      2.07%       1.67%
``u_subcarrier6``      1.82%       1.97%
``u_subcarrier7``      2.02%       1.83%
top cells              1.47%       1.55%
=====================  ==========  ==========

Every copy is worst at one of its symbol SRAMs. At the worst point
(``u_subcarrier3``, VDD) the partition contributes 2.04 mV and the top
12.88 mV. Before the hot spots were cleared, the first full pass summed 5.94%
on VDD at ``u_subcarrier0`` and 5.18% on VSS at ``u_subcarrier7``, and every
copy was over 3% (``runs/ir_first_pass.rst``). The maps are kept as
pictures, each scaled to 21 mV (3% of 0.7 V).

================================================  ======================================
Map at 1.25 times the sign-off load               Picture in ``runs/pictures``
================================================  ======================================
VDD before the hot spots were cleared, first      ``ir_sum_VDD_before.png``
full pass
VDD after, clean checkout of b71b539              ``ir_sum_VDD_b71b539.png``
VSS after, clean checkout of b71b539              ``ir_sum_VSS_b71b539.png``
VDD after, release run                            ``ir_sum_VDD_release.png``
VSS after, release run                            ``ir_sum_VSS_release.png``
================================================  ======================================

The first pass's VSS map was not kept.

Each level alone, at the workload's power, was measured by the sign-off's
``ir`` check. In the release run the partition read 0.23% on VDD and 0.27%
on VSS against its 0.6%, both at its low symbol SRAM, and the top 1.39% and
1.32% against its 1.8%, at ``u_subcarrier3`` and ``u_subcarrier4``
(``runs/release_1_0_second_run.rst``).

Timing is closed at 0.63 V at the slow corner, and the block's grid may drop
up to 21 mV (3% of 0.7 V) below its bumps. The supply at the bumps must
therefore stay at 0.65 V or more at the slow corner under load, after the
chip has counted regulator tolerance, package drop and dynamic droop.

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

``make views`` writes the hand-off views of both levels from their final
routed databases. It builds the partition's views first, then the top's.
Nothing under ``build/`` is committed, so the views are built from a
checkout. The IR maps are not built here. They are committed pictures with
their run records.

The partition's views land in ``build/xpmc_subcarrier/views``. They are read
from the partition's routed database (``6_final.odb`` of its flow, the make
variable ``SUBCARRIER_VIEW_ODB``), and the netlist and SPEF are copied from
beside it.

====================================  ==============================================  ===========================
Partition view                        Contents                                        Written by
====================================  ==============================================  ===========================
``xpmc_subcarrier.lef``               abstract with the pins, the M6 supply straps    ``write_abstract_lef``, in
                                      as VDD and VSS pins, and an obstruction over    the slow corner's session
                                      each of M1 to M6
``xpmc_subcarrier_CORNER.lib``        timing model, one file for each of slow,        ``write_timing_model``,
                                      typical and fast                                one session a corner
``xpmc_subcarrier_CORNER.latency``    mean register clock latency of that corner      the same session
``xpmc_subcarrier.v``                 netlist of the routed partition                 the flow's final stage
``xpmc_subcarrier_CORNER.spef``       parasitics for slow, typical and fast           the flow's final stage
``xpmc_subcarrier_MODE.sdc``          constraints for func and shift                  ``write_sdc``
``check_abstract.log``                the abstract check (below)                      ``make check-abstract``
====================================  ==============================================  ===========================

The top's views land in ``build/xpmc_top/views``. They are read from the
database in the make variable ``TOP_VIEW_ODB``, which defaults to the result
of the top's ECO stage (``make top-eco``). The GDS, netlist and SPEF are
copied from beside that database, and ``make views`` stops if the
partition's cell in the GDS holds no shapes.

====================================  ==============================================  ===========================
Top view                              Contents                                        Written by
====================================  ==============================================  ===========================
``xpmc_top.gds``                      the top with the eight partitions merged        the flow's final stage
``xpmc_top.v``                        netlist, partitions as cells                    the flow's final stage
``xpmc_top_CORNER.spef``              parasitics of the top for slow, typical and     the flow's final stage
                                      fast
``xpmc_top_MODE.sdc``                 constraints for func and shift                  ``write_sdc``
====================================  ==============================================  ===========================

The corners are slow (SS 0.63 V 100 C), typical (TT 0.7 V 25 C) and fast
(FF 0.77 V 0 C). The kit has one set of extraction rules, so the three SPEF
files of a level are copies of one file. Times are in ps and capacitances in
fF throughout.

The top has no abstract and no timing model of its own. The chip places it
from the GDS and times it from the top's netlist, SPEF and constraints,
either with the partition's timing models or flat with the partition's
netlist and SPEF for every copy, as ``make flat-timing`` does. Flat timing
is the one to trust at the partition pins (see `Checks of the views`_).

The last views were written in the release run
(``runs/release_1_0_second_run.rst``), by its ``make views`` step. The
routed top passed the ECO's checks there, so ``make top-eco`` copied the
flow's routed top unchanged and the top's views are those of the flow's
route. When the ECO's swaps change the top, the views follow the swapped
database, whose wires are the flow's. When the ECO routes again, the whole
top is routed again by the flow's detailed route and the views follow that
result (see `Known misses and estimates`_); the views of the flow's own
routed top can still be written with
``make views TOP_VIEW_ODB=build/xpmc_top/results/asap7/xpmc_top/base/6_final.odb``.

Constraints
~~~~~~~~~~~

Each mode's constraints are written in a session of their own at the slow
corner. The session reads the level's routed database and SPEF and the
project's SDC of that mode (``constraints/xpmc_subcarrier.func.sdc`` and so
on), then writes what it holds with ``write_sdc``. The project's SDC finds
its port budget reference at run time as the register clock pin nearest the
mean clock arrival, so the written file names that pin as the
``-reference_pin`` of every input and output delay. The written files carry
no comments, and the reason for each exception is in the project's SDC of
that mode. Both levels' constraints include the ``BUFx2_ASAP7_75t_R``
driving cell and the 5 fF load on every port.

Partition timing model
~~~~~~~~~~~~~~~~~~~~~~

Each corner's model is written in a session with only that corner loaded,
from the routed partition and its SPEF. The session reads the partition's
flow constraints, which are the functional ones with ``scan_en`` and
``scan_mode`` left free, without a driving cell, since
``write_timing_model`` would count the driver into every arc and the top adds
its own. The arcs start at the partition's pins, so the top supplies its own
drivers, wires and loads:

* The pin capacitances are the partition's own, with the SDC's 5 fF port
  loads taken off before the parasitics are read. In the release run's
  views ``err_in_data[3]`` has 0.72, 0.75 and 0.79 fF and ``clk`` 8.8, 9.2
  and 9.7 fF at the slow, typical and fast corners
  (``runs/release_1_0.rst``).
* Every setup and hold value is timed again with the partition's own OCV
  (5% on cells and nets, 10% on the SRAMs) and written over the model's,
  because the top's derates can't reach a check value. Clock-to-output arcs
  carry none, and the top's 5% applies to them as to any cell delay.
* The clock-to-output arcs are taken at the fixed input edges in the table
  below. The data pin edge is that of ``BUFx2_ASAP7_75t_R`` at the smallest
  load in the kit's tables, and the clk edge that of the top's tree buffer
  ``BUFx24_ASAP7_75t_L`` into the clk pin, both without the driver's delay.
* Each setup and hold value at a data pin is a table over the edge at that
  pin (``constrained_pin_transition``, template ``xpmc_check_edge``), timed
  at the table's data pin edge and at 40, 80, 160 and 320 ps; the top's
  tools interpolate between the points. A single value at the fixed edge
  let the top drive a pin with a slow edge at no cost: on the second release
  run's top, the old model read +14.9 ps at ``u_subcarrier4/scan_in[7]``
  behind a 73.8 ps edge and the table reads -4.7 ps, where flat timing read
  -7.2 ps (``runs/flat_model_edge.rst``). In the slow model a 40 ps edge adds
  2.4 to 9.1 ps to a setup value and an 80 ps edge 6.5 to 21.7 ps.
* Every input pin that reaches a register has a ``max_transition`` of
  320 ps, the kit's limit on the cells behind it. ``clk`` has 60 ps in the
  typical model, the clock pin limit of the sign-off, and 320 ps in the
  others.

========  =======================  ==================
Corner    Data pin edge (ps)       clk edge (ps)
========  =======================  ==================
slow      16                       16
typical   10                       12
fast      7                        10
========  =======================  ==================

An edge at ``clk`` slower than the table delays the partition's tree, which
a fixed check value can't follow, so the model's hold values at the inputs
become optimistic. In the first-pass views a 60 ps edge added 9 ps to the
fast model's hold values (``runs/views.rst``). The SRAMs have only a typical
timing view, so every figure that passes through them is an estimate. No
SRAM path reaches a port, because every port is registered.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-abstract`` (run by ``make views``) reads the abstract beside the
routed partition. Every port must appear as a pin with the same direction,
layer and boxes, and no other pin may exist. The VDD and VSS pins must be
exactly the nets' M6 straps, and on every layer the extent of all wires,
special wires and cells must lie inside one obstruction on that layer. It
passed in the clean-checkout run of b71b539, and it was seen to fail on an
abstract with a moved pin, a missing M5 obstruction, a missing VSS strap and
a missing file (``runs/views.rst``).

The timing model was compared with flat timing on the first pass
(``runs/views.rst``). At every partition input the top's analysis on the
model then agreed with flat timing to within 2 ps of hold at the fast
corner, 4 ps of hold at the slow corner and 3 ps of setup, wherever a tree
leaf drives the partition's ``clk`` and once the two runs' reference
registers are allowed for. The two references differed because the top's
analysis sees only the top's registers and flat timing saw the partitions'
too, about 15 ps later. Flat timing now takes the reference that the top's
analysis, its sign-off and the handed-off constraints take: the top register
nearest the mean over the top's registers (``runs/flat_reference.rst``). On
the release run's swapped top it then picked the sign-off's register at both
corners and passed in both modes, where it had failed by 4.4 ps of setup at
an error port and 0.2 ps of hold at a scan output against the later
reference. The partition's outputs were not compared pin by pin. On the fourth
pass's second ECO, before its route was corrected, flat timing read the hold
of three top registers fed from ``pwr_out_data`` of ``u_subcarrier2`` about
6.6 ps worse than the top's analysis on the model (``runs/top_eco.rst``).

Known misses and estimates
--------------------------

The README's open items list what is weak. In run r14c
(``runs/filter_branch_layout.rst``) the partition gave SIGNOFF PASS on all 27
checks that apply (setup +12.2 ps at the slow corner, hold +9.9 ps) and
passed its release run, the top gave SIGNOFF PASS on 28 (setup +25.4 ps,
hold +7.8 ps) and flat timing passed. For the chip this means:

* Flat timing across the levels passes in both modes at both corners
  (setup +24.0 ps, hold +7.8 ps). The models give each input's check
  values as a table over the edge at the pin (`Partition timing model`_),
  and the top's flow and sign-off read that cost. A chip that times the
  block with the models should read them with the same edges at the pins.
* The top's fast hold is +7.8 ps in its own sign-off and in flat timing.
* The top's port skew is 41.3 ps against 50 at the slow corner, at
  ``pwr_upper_data[4]`` (40.3 and 39.2 ps at the typical and fast corners).
* In the clock report, with each partition's mean register latency added
  at its ``clk`` pin, the partitions' clocks sit from 49.1 ps before
  (``u_subcarrier3``) to 3.1 ps after (``u_subcarrier4``) the mean of the
  top's registers at the slow corner, and from 32.3 ps before to 2.5 ps
  after at the fast corner. The sign-off's port-skew limit holds the top's
  port registers, not a partition's, so nothing fails, but the paths
  between the partitions and the top carry that skew.
* ``make top-eco`` takes a routed top that passes its checks unchanged, as
  in the release run. One that fails on slow-corner setup, hold, cell slew
  or port registers alone gets same-footprint flavor swaps with no route,
  as in the third run (21 swaps) and the release 1.1 run (18). Otherwise it
  repairs, and the whole top is routed again by the flow's own detailed
  route from its guides (since 01b862d; before, the changed nets alone
  were routed among the held wires of the others, which was never
  sign-off clean: 138 routing and 100 DRC markers on the b71b539 top, 72
  routing violations on r12a). A round's result that then fails on setup,
  hold, slew or port registers alone gets the swaps. On r12a's repaired top
  (trial frt3, ``runs/top_eco.rst``) the result passed every design check
  of the top's sign-off; no clean-checkout run has taken this branch yet.
* Output ports are held to no slew limit by the sign-off. The ECO's check
  reports those over 320 ps into the assumed 5 fF; the release run's top
  had none, and the first release run's top had ``scan_out[34]`` at
  331.9 ps behind a 35.6 fF wire (``runs/flat_reference.rst``).
* Timing through the SRAMs rests on the kit's typical-only view, derated by
  10% at every corner, so every SRAM path and the partition's hold margin at
  the SRAM pins are estimates.
* The SRAMs draw their specified 3 and 4 mW, not a simulated figure. The
  sign-off's power check adds that to the Liberty model's own power, so every
  IR figure of the sign-off load carries each SRAM's current twice. Every
  figure here that contains SRAM power, and every current and IR figure, is
  an estimate.
* DRC ran on sampled windows only (36 of the partition's 135 and 261 of the
  top's 1,302 in the release run). The kit's M4, M5, V3 and
  V4 rules ran on the whole partition GDS after the M4 pad fix of its supply
  vias. LVS traced the metal without device extraction.
* The reset check is a zero-delay simulation, so the synchronizer's
  metastability and the phase of ``rst_n`` are covered by the 4-cycle
  minimum alone, not by a run.
* Clean builds do not always repeat bit for bit. With the same partition
  flow the partition read setup +3.07 ps and hold +5.53 ps in the second
  release run, the third run, the release 1.1 run and the clean-checkout
  run of b71b539, and
  +5.50 and +8.00 ps in the first release run; the two release runs matched
  up to the global route and differ after the detailed route, and the
  third and release 1.1 runs' routed partitions matched the second release
  run's to the byte. The
  figures of a new build may differ slightly.
* The top's floorplan blocks M7 only in a 0.5 um band inside each
  partition's edges, not over the partitions, where the dense M7 straps
  leave no track (design review R19). The routed builds so far put no
  failing M7 route there, but nothing checks it.

What the chip must provide
--------------------------

* ``clk`` at 1.0 GHz and ``scan_clk`` at 100 MHz, with jitter inside the
  uncertainty above, and both stopped while ``scan_mode`` changes.
* ``rst_n`` low for at least 4 cycles of ``clk``, with ``clk`` running, and a
  reset after every scan test.
* ``scan_mode`` and ``scan_en`` held at 0 in functional operation.
* Symbol, error and configuration signals within the budgets above, from
  drivers no weaker than ``BUFx2_ASAP7_75t_R``, and loads on the outputs of
  5 fF or less, with the chip's interface registers clocked near the block's
  insertion delay.
* A carrier recovery that takes every valid ``sym_out`` vector, returns each
  error a fixed L cycles later with L no more than 114 at ``TAPS`` = 3, and
  raises ``err_in_valid`` only for errors of valid vectors.
* A configuration host that follows valid and ready, restarts a packet cut
  by reset, programs LOOP_DELAY for its carrier recovery, and changes DEPTH
  only as described under `Bring-up`_.
* Bumps on the 48 sites of the array under `Power pins and bumps`_, with the
  rails as given there, rated for the largest bump currents, and a supply of
  at least 0.65 V at the bumps at the slow corner under load.
* No routing or other shape over the block on any layer, and routes that
  reach the pins from outside the outline, on M4 at the west edge and on M5
  at the north and south edges.
