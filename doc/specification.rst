Ironstone-XPMC specification
============================

Ironstone-XPMC cancels the cross-phase modulation between the eight digital
subcarriers of a 200G coherent DSP. Each subcarrier runs at 4 GBd and arrives
from the equalizer as one vector of four dual-polarization symbols in every
cycle of the 1.0 GHz core clock, so the block carries 32 symbols a cycle
(32 GBd) with no backpressure. For every subcarrier we measure the power of
its symbols, filter the power of its two neighbors with adaptive FIRs, add a
fixed-filter term for the subcarriers further away, and rotate the symbols by
the resulting phase before they go on to carrier recovery. The phase error
that carrier recovery sends back trains the FIR taps by LMS.

The block has two levels. The partition ``xpmc_subcarrier`` holds the
datapath of one subcarrier and is hardened once and placed eight times. The
top ``xpmc_top`` carries power between neighbors, forms the aggregate term,
decodes configuration packets and controls idle. We build it in ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks, and it must close at the slow
corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers, cycle by cycle, is given in
Ironstone-XPMC interface. This document gives the structure behind it and
derives the sizes, latencies and budgets. A figure taken from a run is
marked as measured, with the run it comes from, and every other figure is a
planned estimate. Figures that rest on the kit's typical-only SRAM views are
estimates too. The README and the run records keep the measured results
in full.

Names
-----

The sign-off limits use these names, so they are fixed. The eight instances
are written out in the top's RTL rather than generated.

=====================  ================================================
Item                   Name
=====================  ================================================
Partition              ``xpmc_subcarrier``
Top                    ``xpmc_top``
Partition instances    ``u_subcarrier0`` to ``u_subcarrier7``
Core clock             ``clk``, 1.000 ns
Scan shift clock       ``scan_clk``, 10.0 ns, asynchronous to ``clk``
Modes                  ``func`` (scan_mode 0, scan_en 0) and
                       ``shift`` (scan_mode 1, scan_en 1)
Sizing parameter       ``TAPS``, taps per neighbor filter, 3 (4 planned,
                       3 to 6 accepted)
=====================  ================================================

Function
--------

Symbols carry 8-bit I and Q in both polarizations. The power of a vector is
the sum of the squares of its sixteen bytes, rounded and saturated to a
12-bit unsigned sample. This sample goes to both neighbors and into the
aggregate sum. Taps are 16-bit signed, the phase error is 10-bit signed and
the rotation angle has 12 bits for one turn.

``TAPS`` sets the length of each neighbor filter. It changes neither the
throughput nor any latency, only the span of dispersion that the filters
cover and the size of the partition, at about 3,000 cells a tap across both
filters (measured, see `Sizes`_). The default is 3, the value nearest the
planned cell count, and the top instantiates every partition without
overriding it.

Partition
---------

Data flows from west to east. Vectors enter at the west edge, feed the power
unit and the symbol delay, and leave through the rotation array at the east
edge. The filters, the phase unit and the LMS unit sit at the center of the
spine side, where the neighbors' power and the aggregate term come in. Every
port except ``clk``, ``rst_n`` and the scan ports goes straight to or from a
register at the partition edge, so the top can be timed against the
partition's views without knowing its inside.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Work
     - Stages
   * - Input register
     - samples the 128 data bits and valid at the west edge
     - 1
   * - Power unit
     - 16 squares of 8-bit values, a 19-bit sum, rounding and saturation to
       12 bits
     - 3, then ``pwr_out``
   * - Symbol delay
     - two 64x64 SRAMs side by side hold 128 bits a cycle, with a 64-entry
       valid ring in flops beside them, read at the programmed depth
     - write, read, output register (and register B at DEPTH 63)
   * - Neighbor filters
     - two ``TAPS``-tap FIRs, 12-bit unsigned power by 16-bit signed tap
     - input register, multiply 2, adder tree 1
   * - Phase unit
     - lower, upper and aggregate terms summed, the 12-bit angle taken, sine
       and cosine (10-bit) from a quarter-wave table
     - 3
   * - Rotation
     - eight complex samples by cosine and sine, 32 multipliers of 8 x 10
       bits, rounding and saturation to 8 bits
     - 3, then ``sym_out``
   * - LMS unit
     - error register, pipeline register with the registered regressor,
       product, then the shift by MU and a 16-bit saturating add into one tap
       a cycle in rotation over 2 x ``TAPS`` taps
     - 4
   * - Power history
     - one 128x64 SRAM written every cycle with the neighbor power pair, read
       two cycles ahead of the product, output registered
     - 2
   * - Configuration
     - CONTROL, LOOP_DELAY, STATUS and the taps, on the ungated clock with
       the filter branch
     -

Latencies
~~~~~~~~~

The latencies follow from the stages above. They are counted in cycles at the
partition and top ports, from Ironstone-XPMC interface, sections Partition
timing and Top timing.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Path
     - Cycles
     - Limit
   * - ``sym_in`` to ``sym_out`` of one partition
     - DEPTH + 8 (19 at the reset DEPTH of 11)
     -
   * - ``sym_in`` to ``pwr_out`` of the same partition
     - 5
     -
   * - ``pwr_out`` to the neighbors' ``pwr_lower`` and ``pwr_upper``
     - 2 + f
     - 5 + f
   * - ``err_in`` to the updated tap in use
     - 4
     - 5
   * - Tap accumulate (shift and saturating add)
     - 1
     - 1

A vector on ``sym_in`` in cycle n is in the input register in cycle n + 1,
in the symbol delay's output register in cycle n + d + 4 and on ``sym_out``
in cycle n + d + 8, so the end-to-end latency is DEPTH + 8.

The exchange latency is the top's source register, the f stages of the fine
delay line and the destination register, which is 2 + f. That leaves three
cycles under the limit for repeater registers. A repeater would shift the
timing in the interface and the depth formula below, so any stage added in
place and route must go into both.

The error path runs from ``err_in`` in cycle p - 1 to the error register in
cycle p, the pipeline register in p + 1 and the product register in p + 2.
The tap is written at edge p + 3 and the filters use it from cycle p + 3,
four cycles after the error was on the port. A configuration write to the
same tap at the same edge wins, and that cycle's update is dropped.

Symbol delay depth
~~~~~~~~~~~~~~~~~~

The symbol delay holds a subcarrier's vectors back until the neighbors' power
that acts on them has come through the exchange, the filters and the phase
unit. We derive the depth from the final pipeline.

Take this partition's vector on ``sym_in`` in cycle n. It is rotated in cycle
n + d + 4, by the sine and cosine of that cycle, which were formed through
tap c from the neighbor sample ``x(n + d - 2 - c)`` (Ironstone-XPMC
interface, section Rotation). Now take the neighbor's vector on its own
``sym_in`` in cycle m. It is in the neighbor's input register in cycle m + 1
and on its ``pwr_out`` in cycle m + 5. With fine delay f it reaches this
partition's ``pwr_lower`` (or ``pwr_upper``) in cycle m + 7 + f and the
register ``x`` in cycle m + 8 + f. Setting n + d - 2 - c = m + 8 + f gives::

    n = m + 10 + f + c - DEPTH

So the neighbor's vector m acts through tap c on this partition's vector
n = m + 10 + f + c - DEPTH. We call the walk-off w the number of cycles by
which the neighbor's interacting vector reaches its ``sym_in`` after this
partition's vector (w = m - n, negative when the neighbor leads). The depth
that centers tap c at walk-off w is then::

    DEPTH = 10 + f + c + w

We center on tap c = floor(TAPS/2), the middle tap when ``TAPS`` is odd
(tap 1 at ``TAPS`` = 3) and the upper of the two middle taps when it is even.
With no fine delay and no walk-off the depth is 10 + floor(TAPS/2), which is
11 at ``TAPS`` = 3 and is the reset value of DEPTH.

One DEPTH serves both filters, and the two neighbors usually walk off in
opposite directions. The fine delays take the difference, since
f_lower - f_upper = w_upper - w_lower, up to 7 cycles. For example, at
``TAPS`` = 3 with the lower neighbor's symbols 2 cycles ahead (w = -2) and
the upper neighbor's 2 cycles behind (w = +2), the lower link (from
subcarrier i - 1, in DELAY_UP) gets f = 4, the upper link (from i + 1, in
DELAY_DOWN) gets f = 0, and DEPTH is 10 + 4 + 1 - 2 = 13 for both. Any residue
within the filter span is left to the taps.

With DEPTH from 0 to 63, the center tap at ``TAPS`` = 3 can be placed for
walk-offs from -11 to +52 cycles with no fine delay, and down to -18 with
f = 7. DEPTH takes effect at once, so it must only be changed while the
subcarrier is unprovisioned and drained (see `Idle`_).

LMS loop delay
~~~~~~~~~~~~~~

The regressor for an error must be the sample that formed the phase of the
vector the error belongs to. A vector that leaves ``sym_out`` in cycle q was
rotated with ``x(q - 10 - c)`` through tap c. If carrier recovery returns
its error on ``err_in`` in cycle q + L, the error register holds it in cycle
p = q + L + 1 and the history is read at ``x(p - D - c)``. The two agree
when::

    D = L + 11

LOOP_DELAY accepts D from 2 to 128 - ``TAPS`` (125 at ``TAPS`` = 3), so
carrier recovery may take up to 117 - ``TAPS`` cycles (114 at ``TAPS`` = 3).
For example, a carrier recovery with 20 cycles from ``sym_out`` to
``err_in`` needs D = 31. Over that range the history read sits between 1 and
126 writes behind the write pointer, so it never meets the write on one
address.

Top
---

The top's logic sits in the spine between the two rows of partitions.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Work
   * - Clock mux
     - ``scan_mode`` selects ``scan_clk`` onto the core clock, through a
       wrapper around a kit cell
   * - Reset synchronizer
     - two flops on ``rst_n``, then one reset register per partition
   * - Power exchange
     - 14 links (i to i + 1 and i to i - 1), each a source register, a
       seven-stage fine delay line and a destination register. The lower
       input of subcarrier 0 and the upper input of subcarrier 7 read zero
       with valid low
   * - Aggregate
     - the sum of all eight powers (15 bits) through a fixed FIR (taps 1, 2,
       2, 1), broadcast along the spine. At each partition the same FIR on
       its own and its nearest neighbors' power is subtracted, so the
       partition gets the 16-bit term of the subcarriers beyond its
       nearest, saturated at 65,535
   * - Configuration
     - packet decoder on the 32-bit valid/ready stream, one packet at a time,
       a response for every request including errors, and a request bus to
       the partitions and to the top registers
   * - Idle control
     - one provision bit per subcarrier drives its ``enable``. An
       unprovisioned subcarrier counts as a band edge, with zero and valid
       low on its links and zero in the aggregate sum

The aggregate sum of eight 12-bit samples fits in 15 bits (at most 32,760).
The FIR with taps 1, 2, 2, 1 raises it to at most 196,560. What a partition
receives is the FIR of the subcarriers beyond its nearest, halved. An inner
partition has five of them, at most 61,425, which fits the 16-bit port. At
subcarriers 0 and 7 six lie beyond the nearest, and the term can reach
73,710, so the top saturates it at 65,535. Saturation only happens with all
six far subcarriers near full power, and it clips the term rather than
wrapping it to a small value.

Every header carries the marker, a parity bit and the length in fixed places
whatever its opcode, and bit 31 tells headers from payload words. After a bad
header or a reset the decoder can always find the next header, and a stray
payload word is dropped without a response.

Memories
--------

Every SRAM is one of the kit's register files, behind our own wrapper.

==================  ======================  =============  =====  ===========  =====
Use                 Macro                   Size (um)      Each   Words used   Power
==================  ======================  =============  =====  ===========  =====
Symbol delay        ``fakeregfile_64x64``   8.36 x 28.0    2      64 x 64      3 mW
Power history       ``fakeregfile_128x64``  8.36 x 33.6    1      128 x 24     4 mW
==================  ======================  =============  =====  ===========  =====

A partition holds 749 um2 and 10 mW of SRAM, and the block 24 SRAMs. The
wrappers are ``xpmc_sram_64x64`` and ``xpmc_sram_128x64``. Both macros are
1R1W with separate read and write clocks, tied to ``clk``, and all their
pins sit on one long edge on M4.

The kit gives these macros only a typical timing view, no layout and a
simulation model with the wrong ports. We write our own model from the LEF
and Liberty pins, and it returns corrupt data whenever a read and a write
meet on one address, so a collision cannot pass unseen. Sign-off derates the
typical view by 10%, and every figure that rests on it here is an estimate.

Read and write never meet. The symbol delay reads ``wp - (d + 1)`` for
DEPTH up to 62. At DEPTH 63 that address would be the one being written, so
it reads ``wp - 63`` one cycle early and holds the word in register B. The
history read stays 1 to 126 writes behind the write pointer.

SRAM timing
~~~~~~~~~~~

No logic starts at an SRAM output. The view gives 218 ps from clock to
output, 240 ps with the derate. Before design review item R4 was fixed, the
LMS product and the rotation started there and needed about 1,200 ps and
1,015 ps. Now each SRAM output goes to a register, and the margin of that
path is:

===============================================  ======
Item                                             ps
===============================================  ======
Period                                           1,000
Setup uncertainty                                -30
Clock to output with 10% derate                  -240
Wire from the pin edge to the register (10 um)   -15
Select between read data and register B          -30
Register setup at SS                             -30
5% OCV on about 250 ps of capture latency        -13
Margin (estimate)                                about 640
===============================================  ======

The history path has a select of its own, between the two halves of the
word, and a zero for entries not yet written. The margin is large enough that
we need not know the true slow-corner clock to output closely.

Placed timing at the slow corner reports the worst SRAM-launched paths, with
ideal clocks and the typical view derated by 10%. The history path comes
out worst, as the half select, the zero and the synchronous reset take three
gates in front of the regressor register. Both figures are estimates, since
the SRAM view is typical only, and both leave over 500 ps.

==================================================  ==========  ========
SRAM read path, placed partition                    Levels      Slack
==================================================  ==========  ========
History SRAM to the regressor register              5           +558 ps
Symbol SRAM to its output register                  4           +577 ps
==================================================  ==========  ========

The inputs ask for 50 ps of setup and 50 ps of hold (55 ps with the derate).
Hold at the fast corner needs buffers in front of the pins. A partition drives
196 SRAM inputs (the write masks and the unused history data bits are tied),
so we keep a 5 um band free of logic in front of each pin edge for them.

Clocks, resets, test and idle
-----------------------------

The block has one functional clock and no crossing except ``rst_n``.

==============  ==========  ======  ==================  ==============
Clock           Period      Mode    Setup / hold unc.   Source
==============  ==========  ======  ==================  ==============
``clk``         1.000 ns    func    30 ps / 8 ps        top port
``scan_clk``    10.0 ns     shift   30 ps / 8 ps        top port, mux
==============  ==========  ======  ==================  ==============

The clock mux sits at the west end of the spine, next to the clock pins.
The flow fixes it in place before the tree, since the tree builder would
otherwise clone it for the far partitions and lead ``scan_clk`` to it on a
detour whose OCV a port's hold check can't recover in shift mode. A
trunk runs along the spine and taps off at each partition's ``clk`` pin,
which is at the center of its spine side, and at the top's register groups.
In shift mode the partitions see ``scan_clk`` on their ``clk`` port, so the
partition's shift constraints create ``scan_clk`` there. Timing uses 5% OCV
at every corner. The SRAM clock pins hang on the register tree rather than on
a separate macro tree, which keeps them in step with the registers they talk
to and keeps the hold buffers few.

Reset
~~~~~

``rst_n`` is the only asynchronous input. It passes two synchronizer flops,
and the second one's output resets the top's registers. One register per
partition copies it to the partition's ``rst_n``. Counting the edge at which
the first flop takes ``rst_n`` low as the first, the top's registers reset at
the third edge and the partitions' at the fourth. Every reset inside the
block is synchronous, because the scan flops have no asynchronous reset.

``cfg_in_ready`` is forced low from the cycle in which the synchronized reset
asserts, so no word is accepted at the edge that resets the decoder. A reset
cuts a response under way: words accepted up to the third edge stand, and the
rest are lost. Symbols and errors are dropped while a partition is in reset.
Each valid output is a register and goes low at the edge at which its level's
reset acts, the third for ``cfg_out_valid`` and the fourth for the
partitions' outputs.

The minimum length of ``rst_n`` low follows from what the reset must clear.
The first synchronizer flop may go metastable where ``rst_n`` falls, but a
low level that spans two rising edges is taken cleanly at one of them. From
there the reset travels as one pulse of at least one cycle, through the
second flop to the top's registers and through the reset register to the
partitions. Every register then needs only one reset edge. The fine delay
lines, the aggregate pipeline and every valid bit are reset directly rather
than flushed, and every root clock gate is open while its reset is asserted,
so gated registers see that edge too. The SRAM contents are not cleared, but
the valid ring and the history fill count hide them. The logic therefore
needs two cycles, and we specify a minimum of **4 cycles of clk, with clk
running**, which leaves two cycles of margin. The testbench resets at that
length.

Scan
~~~~

Full scan uses the kit's SDFH flops. They have only QN, so the chains invert.
Each partition has 8 chains and the top 4, and every chain reaches a top
port, 68 in all. The partition has 2,770 flops in chains of 346 and 347, as
its flow stitched them in the release run, a clean-checkout
``make signoff`` (``runs/release_1_0.rst``), and as the scan shift check
found them on the first full pass (``runs/checks.rst``). The top's third
pass has 2,188 in four chains of 547 (``runs/checks.rst``), so a load takes
about 5.5 us at 100 MHz.
``scan_en`` is the test enable of every clock gate, so every gate is open
while shifting.

The clock mux is a plain kit cell, not a glitch-free switch, so
``scan_mode`` must only change while both clocks are stopped. A functional
reset must follow a scan test.

Idle
~~~~

Idle power must stay at or below 14% of the full-load standard-cell power,
which needs clock gates near the root. Each partition has two root gates
(``xpmc_clock_gate`` on the kit's ICG), one on the west branch (input
register, power unit, symbol delay with its valid ring) and one on the
rotation. The filter branch (neighbor filters, phase unit, power history and
LMS unit with the taps), the configuration registers, the request and
response registers and the enable and drain registers are on the ungated
branch. The top gates its exchange and aggregate branch the same way, and
only the decoder, the top registers and the reset and enable registers stay
on its ungated branch.

The filter branch holds the neighbors' power over time, in the filter delay
lines, the aggregate delay and the power history, and the neighbors run on
while this subcarrier is idle. It therefore stays on the ungated clock. Behind
a gate, an error returning after re-provisioning would read the history too
early, and the first vectors after provisioning would be rotated by neighbor
and aggregate terms frozen when the gates closed.

When ``enable`` falls the partition forces its input valid and its error
valid low, and keeps its gates open for 80 more cycles. The drain must cover
the longest pipeline and the whole valid ring. At DEPTH 63 the last vector
needs 70 cycles from the input register to ``sym_out``, and the ring needs 64
writes of valid low, so 80 leaves 10 cycles of margin. When ``enable`` rises
the gates open at the next edge, and the valid ring keeps ``sym_out_valid``
low until the first new vector has passed the delay.

Errors that reach ``err_in`` while the enable register is 0 are dropped, and
an update is taken only if the enable register is 1 in the cycle before its
edge, so errors still in the LMS stages when it falls change no tap either.
An error that reaches ``err_in`` while the enable register is 1 again is
taken. With D = L + 11 it updates its tap with its own regressor
``x(q - 10 - c)``, where q is the cycle in which its vector left ``sym_out``.
This covers the error of a vector that left during the drain and returns
after re-provisioning behind a slow carrier recovery. Within a partition no
gated register feeds an ungated one, so nothing frozen on a closed branch can
reach the taps.

The top's gate stays open for 32 cycles after the last subcarrier is
unprovisioned. Its sources are zero from the next edge, so the links empty
within 9 cycles and the aggregate within 7. The partitions' filter branches
then take zero with valid low at every edge.

The ungated registers are about 970 in a partition and 320 at the top, about
8,100 in all, which is about a third of the block's 24,000 flops. The idle
check compares the testbench's idle run with its workload. In the idle run
the filter branches are clocked on zero inputs, and each power history SRAM
is written at every edge. The SRAMs are outside the limit, which counts
standard cells only.

Floorplan
---------

The partitions stand in two rows of four with the top's spine between them.
The upper row holds subcarriers 0 to 3 from west to east in orientation R0.
The lower row holds 7 to 4 from west to east, mirrored about the x axis
(MX), so that every exchange link joins adjacent partitions and the link
from 3 to 4 crosses the spine at the east end.

Partition outline
~~~~~~~~~~~~~~~~~

The plan sized the outline from the cell count at 53% starting utilization
and a width to height of 1.6. It took a mean cell area of about 0.146 um2
(about one cell in nine a scan flop at 0.36 um2, the rest about 0.12 um2,
typical of adder-heavy logic in this kit). Then:

==================================================  ==============
Item                                                Value
==================================================  ==============
Standard cells, 28,000 x 0.146 um2                  4,090 um2
SRAMs, 2 x 234 + 281 um2                            749 um2
Core at 53% utilization                             9,130 um2
Height, sqrt(9,130 / 1.6)                           75.5 um
Width, 1.6 x height                                 120.9 um
Outline                                             about 120 x 75 um
==================================================  ==============

The outline was first fixed at ``TAPS`` = 4 and then derived again on the
row and site grid from the flow's synthesis at ``TAPS`` = 3, the tap count
that the design keeps. With its SRAMs, taps and scan flops that netlist
holds 6,379 um2 at the floorplan, which asks for 12,035 um2 at 53%.

==================================================  ==============
Item                                                Value
==================================================  ==============
Core, 320 rows by 2,580 sites                       139.32 x 86.4 um
Core area                                           12,037 um2
Core to die edge, every side                        1.08 um
Outline                                             141.48 x 88.56 um, 1.6:1
Starting utilization (measured)                     53.0%
==================================================  ==============

The outline is 39% larger in area than the planned 120 x 75 um, because the
partition has far more cells than the 28,000 planned (see `Sizes`_). The
floorplan check allows 1 point either side of 53%.

Partition placement
~~~~~~~~~~~~~~~~~~~

The master is drawn with its spine side to the south.

* The power unit sits at the west end, next to the symbol inputs.
* The two symbol SRAMs sit side by side in the west half, the history SRAM
  near the filters and the LMS unit. All three are flush with the outer
  (north) edge and upright, never rotated, with their pin edge facing the
  logic they serve.
* The filters and the phase unit take the center of the spine side, and the
  rotation array the east half.
* Each SRAM keeps a 2 um halo, plus the 5 um band in front of its pins for
  hold buffers.

Partition pins follow the data flow.

=====================================  ==============  ======  ==========
Pins                                   Edge            Count   Layers
=====================================  ==============  ======  ==========
``sym_in_*``                           west            129     M4, M6
``sym_out_*``, ``err_in_*``            east            140     M4, M6
exchange, aggregate, configuration,
enable, clock, reset, scan             spine side      152     M5
Power (VDD, VSS)                       over the area           M6
=====================================  ==============  ======  ==========

The exchange and aggregate pins sit at the center of the spine side, next to
the filters. Mirroring swaps which way the lower neighbor lies (west in the
upper row, east in the lower row), and central pins make every link about
the same length in both rows.

Top and die
~~~~~~~~~~~

The channels between partitions and at the die's west and east edges are
9.95 um wide. Macro placement moves each partition by up to one M4 or M5
pitch (48 nm) to put its pins on track, so we stay that much under the 10 um
limit, and the channels come out between 9.910 and 9.984 um. They hold the
short horizontal stubs into the partitions' west and east pins, the clock
and the M7 power straps. The symbol buses of the inner partitions come down
on M7 over the partition ends and turn into the channel at each pin.

The spine height comes from the horizontal wiring at its west end, where
the most wires meet, since the top cannot route horizontally over a
partition. There the eight response buses (264 wires), the request bus (42),
the 64 partition scan chains in and out (128) and the aggregate and control
wires (about 60) come together, about 500 wires. M4 and M6 give about 36
horizontal tracks per um, so at 70% use the spine needs about 20 um. The
top's 11,908 cells after synthesis (1,608 um2, in the synthesis report of
the clean-checkout build of b71b539) fill about an eighth of it, which leaves room for repeaters and the clock trunk.

The die follows from the partition outline. The plan's 530 x 180 um assumed
120 x 75 um partitions. With the outline of `Partition outline`_ it grows to:

==================================================  ==================
Item                                                Value
==================================================  ==================
Width, 4 x 141.48 + 5 channels x 9.95 um            615.67 um
Height, 2 x 88.56 + 20 um spine + 2 x 5 um          207.12 um
Die area                                            127,518 um2
Partitions' share of the die                        79%
==================================================  ==================

The 5 um margins at the north and south edges hold the port buffers. The
top's pins are on these edges and at the west end of the spine.

=========================  ==============================  =======
Pins                       Edge                            Count
=========================  ==============================  =======
Subcarriers 0 to 3         north, over each partition      1,076
Subcarriers 4 to 7         south, over each partition      1,076
Clocks, reset, config,
scan                       west, at the spine              209
=========================  ==============================  =======

A partition's ``sym_in`` pins lie over its west end and its ``sym_out`` and
``err_in`` pins over its east end. The west edge has 209 pins in the 20 um
of the spine, a mean pitch of 0.096 um over M4 and M6, which is twice the M4
pitch.

Layers
~~~~~~

Partitions route signals on M1 to M6 and the top up to M7. M7 is vertical.
M8 and M9 carry only power, so the chip can route nothing across the block.

Power grid and IR drop
----------------------

The block has one supply pair. The bumps land on M9, and M9 and M8 spread the
current over the whole die. The top's M7 takes it down into each partition's
M6 pins, and the partition's M5 straps and M1 and M2 rails carry it to the
cells. The SRAMs have their supply on M4 and get M5 straps of their own.
Every build from the second pass on has this grid (partition grid of
7e72723, to which d4207df added 72 nm M4 pads, top grid of 45e8f78, bump
sources of 1363cd9), and so has the clean-checkout run of b71b539 that gives
most figures below. We derived it from the drop that the first full pass
measured layer by layer, as set out below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 10 50

   * - Layer
     - Width (um)
     - One rail every (um)
     - Each rail
     - Where
   * - M1, M2
     - 0.018
     - 0.54
     -
     - every cell row
   * - M5
     - 0.12
     - 2.7
     - 4%
     - partition core
   * - M5
     - 0.216
     - 1.08
     - 20%
     - over each SRAM and its 1 um halo
   * - M5
     - 0.12
     - 5.4
     - 2%
     - the top's spine and channels
   * - M6
     - 0.288
     - 5.4
     - 5%
     - across each partition, where the straps are its power pins, and in
       the spine and channels
   * - M7
     - 0.544
     - 1.35
     - 40%
     - over each partition, from 7.7 um inside its west edge to 8.3 um inside
       its east edge
   * - M7
     - 0.544
     - 10.8
     - 5%
     - spine, channels and partition ends
   * - M8, M9
     - 2.0
     - 6.0
     - 33%
     - whole die

VDD and VSS alternate on every layer. Under the SRAM straps every M4 stripe
gets a two-cut V4, and every M6 crossing a row of four V5 cuts. The V6 and
V7 arrays keep a 0.078 um cut pitch and V8 0.114 um, because pdngen would
otherwise pack the cuts closer than the deck allows.

Budget split
~~~~~~~~~~~~

The limit is 3% of the supply on each rail, VDD and VSS, at every instance
and at the top, at 1.25 times the power-virus power. Static drop is linear in
current, and sign-off measures it at the workload's own power, so each share
there is the share at 1.25 times divided by 1.25. A partition's drop and the
top's drop at its pins add, so we split the limit between the levels.

=================  ================  ===================  ==========
Level              At 1.25 x         At the workload      At 0.7 V
=================  ================  ===================  ==========
Partition          0.75%             0.6%                 4.2 mV
Top                2.25%             1.8%                 12.6 mV
Instance total     3.0%              2.4%                 16.8 mV
=================  ================  ===================  ==========

The split follows where the current flows. A partition's current spreads over
its whole area into many M6 pins, while the top carries the whole die's
current from a few bumps. The sign-off tool's notes for this kit (section
asap7, at 20,000 cells and more) give a mesh up to M9, fed on the straps
under 16 um bumps with each rail's bumps 50 um apart, at 1.3% for 1.6 W/mm2,
with 0.2% more inside the block. Scaled to the plan's 2.3 W/mm2, the block's
own part comes to about 0.3%, inside the partition's 0.6%. The top is the
hard part. The plan's partitions drew 1.45 times that power density and each
of our bumps serves twice the area, so the same mesh would give about
1.3% x 1.45 x 2 = 3.8% against the top's 1.8%. That is why the M8 and M9
straps are as wide and as dense as the deck allows from the first pass. The
bare top grid, checked with the bump sources before the partition's M6 pins
were frozen, read 1.31% on VDD and 1.52% on VSS at the planned 250 mW
(estimate, on an abstract of the placed partition, ``runs/ir_early_bare_grid.rst``).

Two loads are used. The sign-off load is the power table of the sign-off's
power check, which averages the whole 3,000-cycle testbench run and counts
each SRAM twice, once with its Liberty model's power and once with the
specified 3 or 4 mW (see `Power`_). The sign-off's own ``ir`` checks of each
level use it at the workload's power. The steady load takes the idle
check's workload window (cycles 600 to 1,100) with every SRAM at exactly its
specified power. ``make ir-sum`` applies both at 1.25 times and passes only
when both pass. Every drop figure in this section rests on the SRAMs'
specified or modelled power, not on a simulated one, and is an estimate.

Measured drop
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 10 28

   * - Figure
     - VDD
     - VSS
     - Limit
     - Run
   * - Partition alone, sign-off load at the workload's power
     - 0.23%
     - 0.27%
     - 0.6%
     - partition sign-off, release run (``runs/release_1_0.rst``), the same
       at 627e5ab (``runs/top_fourth_pass.rst``)
   * - Top alone, sign-off load at the workload's power
     - 1.39%
     - 1.32%
     - 1.8%
     - top fourth pass, ``runs/top_fourth_pass.rst``
   * - Sum per instance at 1.25 times the sign-off load, worst copy
     - 2.13% (``u_subcarrier3``)
     - 2.09% (``u_subcarrier4``)
     - 3%
     - clean checkout of b71b539,
       ``runs/ir_sum_instances_b71b539.rst``
   * - Top's own cells in the same sum
     - 1.47%
     - 1.55%
     - 3%
     - the same
   * - Sum at 1.25 times the steady load, worst of both rails
     - 1.24% (rail not recorded)
     -
     - 3%
     - clean checkout of b71b539,
       ``runs/clean_checkout_b71b539.rst``
   * - First full pass, sum at 1.25 times the sign-off load
     - 5.94%
     - 5.18%
     - 3%
     - ``runs/ir_first_pass.rst``

Both levels' ``ir`` checks passed again in the clean-checkout run of b71b539,
which did not record their figures. At the worst point of the sum the
partition contributes 2.04 mV and the top 12.88 mV (VDD, at the low symbol
SRAM of ``u_subcarrier3``), against shares of 5.25 mV and 15.75 mV at
1.25 times. On VSS the partition's part is 2.34 or 2.48 mV, depending on
which symbol SRAM is worst. Every copy's worst point, on both rails, lies at
one of its symbol SRAMs on the die's north or south edge.

The first full pass read 3.52% on VDD and 3.72% on VSS at the top, 0.91% and
0.71% in the partition, and 5.94% summed at 1.25 times
(``runs/ir_first_pass.rst``). Its partitions drew 45.1 mW each in the
sign-off's power check, 1.5 times the plan. Its partition grid had the
platform's default widths and pitches, its top M7 covered about 5% a rail,
and each bump fed one 2 um square on each strap. We therefore split the drop
at each worst point into the layers it crosses (``runs/ir_budget.rst``) and
sized each level's grid against its share.

Every figure below uses the sign-off's own layer resistances (0.401 ohm a
square on M7 to M9, 8.2 ohm a cut on V6 and V7, 6.3 ohm on V8).

Partition grid
~~~~~~~~~~~~~~

The first pass's partition was short in two places, while its average drop
was only 0.43 mV. VDD was worst at ``clkload10``, a tree load cell at the
east end of a row that stops at the history SRAM, next to a level-2
``BUFx24``. Its nearest M5 strap was 4.5 um away along the 18 nm M2 rails
(46 ohm/um), and three quarters of its drop was in those rails. VSS was
worst at the low symbol SRAM. The three SRAMs draw 24.3 of the partition's
45.1 mW in the sign-off's check, and an SRAM takes its supply on M4 stripes
0.096 um wide at a 1.536 um pitch. The first macro grid crossed them with
0.12 um M5 straps every 2.16 um, which gave each stripe a single V4 cut every
2.16 um and each M6 crossing two V5 cuts at 11.8 ohm a cut, about 5 mV at
11 mA.

So we halved the core M5 pitch and widened and doubled the SRAM straps. Each
trial rebuilt the grid of the first pass's routed partition, put the
sign-off's power on every instance and fed both rails over the M6 pins, as
the partition's own check does (``runs/subcarrier_grid.rst``):

=====  =======================  ======================  ========  ========
Trial  Core M5 straps           SRAM M5 straps          VDD       VSS
=====  =======================  ======================  ========  ========
base   0.12 um at 5.4 um        0.12 um at 2.16 um      0.87%     0.71%
A      0.12 um at 2.7 um        0.12 um at 2.16 um      0.78%     0.71%
B      0.12 um at 5.4 um        0.216 um at 1.08 um     0.87%     0.64%
C      0.12 um at 2.7 um        0.216 um at 1.08 um     0.39%     0.27%
D      0.216 um at 2.7 um       0.216 um at 1.08 um     0.27%     0.25%
=====  =======================  ======================  ========  ========

Either change alone leaves the other hot spot in place. Trial D gains 0.12
points more than C but takes twice the M5 of C across the whole core, so the
flow takes C. The M6 straps keep their width, pitch and offset, so the top's
pattern over them holds. The flow also pads every clock tree cell by six
sites on each side before the detailed placement after the tree, so root
buffers and their loads no longer share a few microns of rail.

Routed with this grid, the partition's sign-off read 0.33% on VDD and 0.25%
on VSS in the second pass (``runs/subcarrier_second_pass.rst``), and 0.23%
and 0.27% when built from a clean checkout of 627e5ab
(``runs/top_fourth_pass.rst``) and again in the release run
(``runs/release_1_0.rst``), against 0.6%.

Each SRAM strap lands on a stripe through a via whose M4 pad pdngen sizes to
the stripe, 96 nm tall. The kit's rule M4.W.3 forbids an M4 width that is an
even multiple of 24 nm, and the SRAM cells are empty in the GDS, so the pads
stand alone there. The flow cuts every such pad to 72 nm after pdngen, with
one 0.216 x 0.024 um cut in place of two (``runs/subcarrier_m4_pads.rst``).

Top grid
~~~~~~~~

Over each partition the top draws its own M7 straps at the layer's 0.544 um
maximum width, VDD and VSS alternating every 0.675 um, 93 a rail. Each of a
partition's 16 M6 pins of a rail is then crossed every 1.35 um, 93 times
where the first pass crossed it 13 times. The straps stand 0.131 um apart,
which leaves no M7 track between them. The top needs none there, because it
has no horizontal layer over a partition and its symbol buses reach the
partition edges in the channels and in the 7.7 and 8.3 um left free at each
end. Elsewhere M7 stays at one strap a rail every 10.8 um, so the channels
keep 90% of their M7 tracks for those buses.

The IR solver draws a block instance's whole current at the middle of each of
its supply pin shapes, so the top's sign-off loads each partition on one line
down the middle of its M6 pins. One M7 VDD strap lies on that line and one
VSS strap 0.64 um off it.

M8 and M9 stay at their 2.0 um maximum width with the 1.0 um that the deck
asks between straps that wide, on a 6.0 um pair period (6.666 um in the
first pass), so each rail has a third of each layer.

The global router counts only part of the dense M7 straps against its M7
resource, so its reports of free M7 over a partition mean little (design
review R19). Every top routed by the flow on this grid (second, third and
fourth pass and the b71b539 run) ended detailed routing with no violation on
M7. The fourth pass's global route had no overflow and
used 1.5% of M7 (``runs/top_fourth_pass.rst``), and the top of the b71b539
run routed clean (``runs/clean_checkout_b71b539.rst``). The top's sign-off
DRC passed on its sampled windows (261 of 1,302) in the third pass and in
the b71b539 run. The second pass had failed it on M4.W.3 at the
partitions' SRAM straps, which the 72 nm pads above removed
(``runs/top_third_pass.rst``). No DRC run has covered the whole top grid.

Bumps
~~~~~

The bumps sit on a 50 um pitch, VDD and VSS in a checkerboard, in 4 rows of
12, 24 a rail. The rows are centered on the die (y = 28.56 to 178.56 um), so
the symbol SRAMs, the partitions' hot spots along the die's north and south
edges, lie about 8 um beyond the outer rows. Along a row the rails alternate
every 50 um, so a column placed on an SRAM would leave the other rail 50 um
away. The columns are therefore placed with the SRAMs of ``u_subcarrier0``
(36 um from its west edge) midway between a VDD and a VSS bump, and the first
column moves onto the nearest VDD strap (x = 20.03 um). The partition pitch
is three bump pitches and 1.4 um, so every partition's SRAMs land within
about 5 um of that midpoint.

M9 cannot be drawn 16 um wide, so a bump's footprint lands on the two or
three M9 straps of its rail beneath it. The sign-off turns each source point
into a square of the strap's width, so the contact with each strap is given
as seven 2.0 um squares along it, 0.29 um apart, which makes 392 VDD and 448
VSS points in all. ``make top-bumps`` writes them into the top's sign-off
configuration from the floorplan's own M9 straps.

The power and current figures are estimates, since the SRAMs draw their
specified power.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Item
     - Value
     - Run
   * - Bumps
     - 48, 24 a rail
     -
   * - Area served by each bump of a rail
     - about 5,300 um2
     -
   * - Power that the IR analyses load (sign-off load)
     - 376.0 mW, 537 mA at 0.7 V
     - top sign-off, second release run (``runs/release_1_0_second_run.rst``)
   * - Mean bump current at 1.25 times that power
     - 27.97 mA
     - ``make ir-sum``, clean checkout of b71b539
   * - Largest bump current at 1.25 times, VSS
     - 46.09 mA (row 0, column 1)
     - the same
   * - Largest bump current at 1.25 times, VDD
     - 43.27 mA (row 0, column 10)
     - ``make ir-sum``, third pass, ``runs/top_third_pass.rst``
   * - Largest bump currents at 1.25 times the steady load
     - 29.80 mA VDD, 31.23 mA VSS
     - the same
   * - Power density over a partition, at its sign-off 45.23 mW
     - 3.6 W/mm2
     - partition sign-off, release run (``runs/release_1_0.rst``)
   * - Power density over the die, at 376.0 mW
     - 2.9 W/mm2
     - top sign-off, clean checkout of b71b539

The bumps do not share the current evenly. At 1.25 times the sign-off's load
the eight heaviest bumps (four of each rail) lie in the outer rows next to
the symbol SRAMs, one over each partition copy, and carry 1.5 to 1.6 times
the mean (``runs/ir_second_pass.rst``). The largest is the VSS bump in row 0,
column 1 (x = 70.03 um, y = 28.56 um, over ``u_subcarrier7``), and on VDD the
bump in row 0, column 10 (x = 520.03 um, y = 28.56 um, over
``u_subcarrier4``). The b71b539 run recorded the largest bump of the VSS
rail only. A bump or package must therefore be rated for the largest
current, not the mean. ``make ir-sum`` lists every bump's current for each
of its loads.

Drop by layer
~~~~~~~~~~~~~

At the workload power the top alone is worst at a partition copy, at the
middle of its M6 pins. Before is the routed first pass. After is the first
pass's placed top with the grid and bump sources above, loaded and fed as
the top's sign-off does it (``make ir-trial``, which reads the sign-off's
own first-pass figure on the routed first pass). Figures are in mV, from
``runs/ir_budget.rst``.

==========================================  ==========  ==========  ==========  ==========
Part                                        VDD before  VSS before  VDD after   VSS after
==========================================  ==========  ==========  ==========  ==========
Bump to M9 and across M9                    12.07       11.36       3.84        3.76
M9 to M8 (V8) and across M8                 0.29        0.51        4.16        2.48
M8 to M7 (V7)                               0.38        0.31        0.37        0.20
Along M7 and into the M6 pins (V6)          1.58        1.47        1.34        0.94
Along the partition's M6 pins               10.29       12.18       0.00        1.79
Total                                       24.61       25.83       9.71        9.17
==========================================  ==========  ==========  ==========  ==========

After, the top reads 1.39% on VDD and 1.31% on VSS against its 1.8%. The
parts were taken with the sources given to the solver as a file, which reads
the first pass's VSS 0.22 mV under the sign-off's 26.05 mV. Spreading the
sources over each pad's contact took most of the M9 part, and the M7 strap
on the middle line took the M6 part. The M8 part grew, because the bump
columns moved about 13 um from the partitions' middles toward their SRAMs,
which the sum needs.

In the sum each partition draws its current where its own analysis finds it,
most of it near the symbol SRAMs, 8 um outside the outer bump rows, and M9
carries three quarters of the top's part to them. These steps led to the
grid above, each keeping the ones before it (``make ir-sum`` at 1.25 times on
the first pass's placed top, with the first pass's routed partition,
``runs/ir_budget.rst``):

===================================  ==================
Step                                 Sum, worst (top)
===================================  ==================
first pass, routed                   5.94% (28.4 mV)
M7 2.7 um a rail, sources spread     3.61% (18.4 mV)
bump columns against the SRAMs       3.32% (16.5 mV)
M8 on the 6.0 um pair period         3.17% (15.5 mV)
M9 on the 6.0 um pair period         3.11% (15.0 mV)
M7 1.35 um a rail                    2.74% (12.5 mV)
===================================  ==================

The first row is the first pass's own sum, with the extraction rules' M8 and
M9 resistance and one 1 um source a strap. The last row still had the first
pass's partition grid, whose part (6.67 mV) was over its 5.25 mV share. With
both levels' new grids routed, the sum came to 2.11% in the second pass
(``runs/ir_second_pass.rst``), 2.12% in the third (``runs/top_third_pass.rst``)
and 2.13% in the clean-checkout run of b71b539, where the partition's part is
down to 2.04 mV.

Partition currents at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's drop is only right if it sees where each partition draws its
current. A timing-only partition view carries almost none of it, so the top
would see about 14 mW, its own, and miss the partitions' 361 mW (sign-off
power of the first full pass). Even one figure per partition spread evenly
over its M6 pins misses the hot spots at the SRAMs, where a top drop that
reads 2.25% at 1.25 times can really be 3.0%, and 3.75% with the partition's
share. So we extract each partition's workload current at every M6-to-M7
connection, apply those currents in the top's analysis, and add the
partition drop and the top drop location by location. The check fails if
the total current it applies differs from the workload's total by more than
1%. The worst drop of each instance is then the largest of those sums.

Hot spots
~~~~~~~~~

The root gates bunch clock buffers and their current next to the rotation and
filter arrays, which draw the most under the power virus. In the first full
pass the partition was worst at such a cluster next to the history SRAM and
at the symbol SRAMs, and the sum at the symbol SRAMs of every copy. The
denser partition M5 and SRAM straps, the padding of the clock tree cells, the
dense M7 over the partitions and the bump columns against the SRAMs, all
above, are the fix. The sum is still worst at the symbol SRAMs, at 2.13%
instead of 5.94%. With the steady load, where every SRAM draws exactly its
specified power, the worst points move to clock buffers and load cells of
the partitions (``runs/ir_second_pass.rst``).

The maps of the summed drop at 1.25 times the sign-off load are kept in
``runs/pictures``, each scaled to 21 mV (3% of 0.7 V). Before the fix there
is the VDD map of the first full pass (``ir_sum_VDD_before.png``, with
``runs/ir_first_pass.rst``). After it there are the VDD and VSS maps of the
clean-checkout run of b71b539 (``ir_sum_VDD_b71b539.png`` and
``ir_sum_VSS_b71b539.png``), whose worst drop for each instance is listed in
``runs/ir_sum_instances_b71b539.rst``.

Timing budgets
--------------

The top's port budgets are given in Ironstone-XPMC integration notes,
section Ports and budgets, with 0 minimum delay, ``BUFx2_ASAP7_75t_R``
drivers and 5 fF loads. Inside the die we give each symbol and error path
150 ps for the top's port buffer, about 80 um of wire and the via stack into
the partition's pin, and the partition the rest. Every partition port is
registered, so the part inside the partition is only a wire and a register.

============================  =====  ===========  ===========  ============
Partition ports               Edge   Top budget   Partition    Left inside
                                                  delay
============================  =====  ===========  ===========  ============
``sym_in_*``                  west   450 in       600 in       370
``sym_out_*``                 east   400 out      550 out      420
``err_in_*``                  east   550 in       700 in       270
spine side                    spine               600 each     370
``rst_n``                     spine               250          720
every port in shift                  3,000        3,000
============================  =====  ===========  ===========  ============

All figures are in ps. What is left inside is 1,000 ps less 30 ps of setup
uncertainty less the partition delay. On the spine side both ends are
registers, so the top has 600 ps for its register, the spine wire and any
skew between the levels' clocks.

The reset is the exception. ``rst_n`` fans out to every register of the
partition, and its tree across the partition takes most of a cycle at the
slow corner. A 600 ps budget left 370 ps for it, and the placed second pass
missed setup by 168 ps on the reset alone. The top therefore keeps one reset
flop for each partition, placed at that partition's ``rst_n`` pin, and its
part is the flop's 100 ps of clock-to-output and port buffer plus 150 ps of
wire. The partition has the other 720 ps. Its longest such wire is the request bus
from the decoder at the west end to subcarriers 3 and 4, about 540 um on
the present die, which we expect to take about 340 ps with repeaters. The
aggregate sum of eight sources spread over the spine is the top's other long
path. With the adder at the middle of the spine the farthest source is about
230 um away.

The top's clock tree is balanced to the insertion delay that the partition's
timing view gives. Because every partition port is registered, flat timing
differs from timing by levels mainly in clock latency, and hold inside a
partition reads a few picoseconds worse flat than alone, so the partition
keeps some hold margin. Our own flat timing script checks both.

Stage targets
~~~~~~~~~~~~~

A stage's target is what the stage must reach so that the routed top meets
the ECO's check (5 ps of setup at the slow corner) from whatever the stages
after it take, without the ECO. The detailed route is not the same on every
machine (``runs/build_differences.rst``), and the partition it gives moves
the top's inputs, so the targets rest on the spread that the runs have
shown between the global-route step (``make top-port-clocks``, after its
repair) and the routed top's check before any ECO, both at the slow corner:

=============================================  ==========  ======  ==========
Run                                            Global      Routed  Routed
                                               route (ps)  (ps)    less global
=============================================  ==========  ======  ==========
First release run                              20.5        20.6    +0.1
Variant g1 of the b71b539 top                  8.7         17.2    +8.5
Third clean-checkout run                       10.0        2.2     -7.8
Release 1.1 run                                10.0        23.0    +13.0
Clean checkout of 56092a1, other machine       5.6         -6.1    -11.7
Clean checkout of 6129564 (r12a)               20.0        18.7    -1.3
Clean checkout of f94c71a (r13c)               20.0        -11.9   -31.9
=============================================  ==========  ======  ==========

(Records: ``runs/release_1_0.rst``, ``runs/top_eco.rst``,
``runs/third_clean_run.rst``, ``runs/release_1_1.rst``,
``runs/clean_checkout_56092a1.rst``, ``runs/clean_checkout_6129564.rst``,
``runs/clean_checkout_f94c71a.rst``.) The target below was derived from the
first five rows, in which the routed top read from 11.7 ps below to 13.0 ps
above the global route's figure. The run of f94c71a then lost 31.9 ps on
one endpoint (``u_subcarrier4/scan_in[7]``; the next read +24.1 ps), which
the ECO's setup swaps mended (+10.7 ps). A target that covered that loss
(37 ps) has not been set or tried; the target stays as derived, and this
row is an open item. The global-route step
therefore has a setup target of 5 + 11.7 = 16.7 ps, taken as 17 ps
(``ECO_GRT_SETUP_TARGET_PS``): its own setup repair works towards 20 ps
when the slow corner reads under 17, its hold repair takes setup no lower
than 17, and the step fails if the slow corner still reads under 17 after
it. A run that fails there stops about an hour before the ECO would have
failed it. Five runs are a small sample: a drop larger than 11.7 ps would
still reach the ECO's setup swaps.

Hold is repaired at the tree and the global route to 15 ps
(``HOLD_SLACK_MARGIN``), with 18 ps more uncertainty at the partition clock
pins in the global-route step. Scan hops between clock-gate branches get
20 ps more at the global route (``ECO_SCAN_CROSS_HOLD_PS``): the fast
hold of every endpoint under 40 ps was read at the flow's global route
(its own parasitics) and on the routed top before the ECO (the ECO check's
extraction) in the clean checkout of 6129564 and in trial exp2, both at the
fast corner in a session of its own (scratch scripts, not committed). Routed
less global, over the endpoints that read 15 ps or more at the global route:

=====================  ==========  ==========  ============  ===========
Endpoints              6129564     6129564     exp2          exp2
                       5th pct     worst       5th pct       worst
=====================  ==========  ==========  ============  ===========
scan inputs (SI)       -5.3        -31.0       -4.0          -13.6
data inputs (D)        -5.1        -14.1       -4.2          -12.0
partition pins         -21.3       -33.2       -23.0         -28.2
=====================  ==========  ==========  ============  ===========

(6129564: 2,050 SI, 843 D and 595 partition endpoints; exp2: 2,078, 814
and 698.) The worst scan inputs were hops from a register behind one clock
gate to one behind another, which share only the trunk: on
``cfg_out_data[0]`` to ``u_aggregate.g_term[0].partial3[9]`` the launch
clock came out 29.1 ps earlier than the global route's estimate and the
capture clock 13.8 ps earlier, and the data 13.9 ps faster. The ECO's
check wants 3 ps, so such hops go to 3 + 31.0, taken as 15 + 20 = 35 ps;
on that top the step found 215 of them under 35 ps and put 317 delay cells
in front of them, with slow-corner setup unchanged at 20.0 ps (trial grtA,
``runs/top_clock.rst``). The partition pins' 18 ps of uncertainty and 0.92
derate cover their spread. A data input's worst, 14.1 ps, leaves 0.9 ps from
15 ps, under the floor; the ECO's threshold-voltage swaps take such an
endpoint past it. The routed top's fast hold before the ECO
read -5.3 ps in the third run and in release 1.1 and +7.5 ps in the run
of 56092a1; the ECO's threshold-voltage swaps, which change no wire, took
it to +2.5 ps or more in every run that reached them. The swaps remain the
step that mends the last few picoseconds of hold, and the routed top's
check now fails under 3 ps of fast hold (``ECO_HOLD_FLOOR_PS`` for
``top-eco``), so that they take such endpoints towards 5 ps: trial exp2
passed a floor of 0 at +0.6 ps, and its sign-off then read +0.1 ps and flat
timing -0.04 ps on that path (``runs/clean_checkout_6129564.rst``), 0.64 ps
below the check.

After the tree, the top registers' mean clock arrival lies at least 20 ps
after the partitions' registers (``XPMC_TOP_REGISTER_LEAD_PS``,
``flow/xpmc_top/clock_tree.tcl``). The port budgets count from the top
registers' mean, so the hold of the paths from input ports to partition
pins gains what the partitions' registers lie before it, and their setup
loses it. r15a's tree, whose build met the recorded top cell area, had the
partitions' registers 29.5 ps before that mean; r15b's had them 11.6 ps
after it, and its hold repair at the tree put in 5,099 buffers where
r15a's put in 1,827, most of them on 639 paths from ``sym_in`` and
``err_in`` ports to partition pins. 20 ps lies under r15a's figure, so such
a tree is left as it is; on r15b's tree the step's two rounds of delay
buffers gave 40.0 ps, 1,888 hold buffers and +11.8 ps of setup after the
tree (``runs/port_skew_corners.rst``, The area).

The port registers' clock edit at the global route must leave every port
register within 45 ps of its corner's mean at each of the slow, fast and
typical corners (``ECO_GRT_PORT_LIMIT_PS``, the routed check's limit) on
the global route's parasitics, or it fails. Each of its moves is judged at
all three corners, each against that corner's own mean of the registers.
The sign-off allows 50 ps at each corner, and the ECO's check reads each
corner in a session of its own.

Sizes
-----

The plan put a partition at 28,000 cells and the top at 15,000. The partition
came out well above that, with no function cut or padded. The table gives the
planned figure next to the measured one and the run that measured it. The
run records named here are kept under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - Figure
     - Planned
     - Measured
     - Run
   * - Partition cells, flow synthesis, ``TAPS`` = 3
     - 28,000
     - 43,956
     - partition sign-off, release run (``runs/release_1_0.rst``), the same
       in the second pass (``runs/subcarrier_second_pass.rst``)
   * - Partition cells, placed
     -
     - 46,445
     - partition sign-off, release run (``runs/release_1_0.rst``), the same
       in the second pass (``runs/subcarrier_second_pass.rst``)
   * - Partition logic cells, routed
     -
     - 46,177
     - ``make check-slvt``, second pass (``runs/top_second_pass.rst``)
   * - Partition standard-cell area
     -
     - 5,738.7 um2
     - partition sign-off, release run (``runs/release_1_0.rst``), the same
       at b71b539 (``runs/clean_checkout_b71b539.rst``)
   * - Partition flip-flops
     - about 3,200
     - 2,770
     - partition sign-off, release run (``runs/release_1_0.rst``), the same
       in the scan shift check of the first full pass (``runs/checks.rst``)
   * - Top cells, flow synthesis
     - 15,000
     - 11,900
     - top sign-off, fourth pass (``runs/signoff.csv``)
   * - Top logic cells, routed
     -
     - 18,755
     - ``make check-slvt``, second pass (``runs/top_second_pass.rst``)
   * - Top standard-cell area
     -
     - 2,317.5 um2
     - top sign-off, fourth pass (``runs/signoff.csv``)
   * - Top flip-flops
     - about 2,700
     - 2,188
     - four scan chains of 547, third pass (``runs/checks.rst``), and the
       top's registers in the fourth pass (``runs/top_eco.rst``)
   * - SLVT share of the placed partition
     - 35% or less
     - 23.2%
     - placed partition at 95a3d12 (``runs/subcarrier_placement.rst``)
   * - SLVT share over every logic cell, routed
     - 35% or less
     - 22.9% of 386,730
     - ``make check-slvt``, fourth pass (``runs/top_fourth_pass.rst``)
   * - Partition utilization
     - 53% at the start
     - 53.0% at the start, 54.3% routed
     - start in the second pass (``runs/subcarrier_second_pass.rst``),
       routed in the partition sign-off of the release run
       (``runs/release_1_0.rst``)
   * - Partition outline (um)
     - 120 x 75
     - 141.48 x 88.56
     - `Partition outline`_
   * - Die (um)
     - 530 x 180
     - 615.67 x 207.12, 127,518 um2
     - `Top and die`_, top sign-off (``runs/signoff.csv``)

A clean build does not repeat an earlier one exactly, even where its sizes
agree. The release run built the partition with the same flow as the
clean-checkout run of b71b539 and to the same cell area, but its sign-off
read setup +5.50 ps and hold +8.00 ps against +3.07 and +5.53 ps there. The
second release run (``runs/release_1_0_second_run.rst``), with the same
flow, read +3.07 and +5.53 ps again; it matched the first release run up to
the global route, and the two detailed routes differ. The partition's cell
counts, area, IR drop and power above are the same in both release runs.

The cell ceiling in the limits is 56,000 for a partition and 30,000 for the
top, and both levels stay under it. In the second release run the SLVT
check counted 387,128 cells in the top and its eight partition copies,
22.9% of them SLVT (``make check-slvt``).

``TAPS`` = 3 was chosen because it comes nearest the planned 28,000. The
first syntheses of the RTL, before the flow's timing settings, gave 35,256,
38,546 and 44,475 cells at ``TAPS`` = 3, 4 and 6, so one tap costs about
3,000 cells across both filters, not the 800 that the plan assumed. Each tap
adds a 12 x 16 multiplier and its adder tree input to each of the two
filters. Only the count at ``TAPS`` = 4 is kept in a run record
(``runs/subcarrier_placement.rst``), and the other two rest on syntheses
that have no record.

Two things in this kit raise every count. Every flop has a synchronous reset,
since the scan flops have no asynchronous one, and that costs a gate in front
of each flop. The kit's adders have inverted outputs, and many inverters are
left after mapping to restore the polarity. The flow's synthesis, with the
settings chosen for timing (hierarchy kept, its own adder mapping, LVT, RVT
and SLVT cells), then adds about 6,000 cells to the plain count
(``runs/subcarrier_placement.rst``), and the clock tree and hold buffers
bring the routed partition to about 46,000 logic cells. So the partition
stays well above 28,000 at any accepted ``TAPS``.

The power breakdown of the routed first pass shows where a partition's
cells go (``runs/power.rst``). The rotation array alone is more than half the
planned partition. Registers are counted in their own row. The groups add
up to 46,683 cells, a little more than the 46,415 logic cells that ``make
check-slvt`` counted in the same pass, and the difference was not traced.

==========================================  ===========
Group, routed first pass                    Cells
==========================================  ===========
Rotation                                    20,125
Power unit                                  5,822
Upper neighbor filter                       5,322
Lower neighbor filter                       5,294
Registers                                   2,770
LMS unit                                    1,814
Hold buffers                                1,012
Phase unit tables                           639
Port buffers                                389
Clock tree (buffers, inverters, gates)      382
Symbol delay and power history, logic       325
Other flat logic of the partition           2,789
==========================================  ===========

Power
~~~~~

Power is measured at the typical corner (TT, 0.70 V, 25 C) on the routed
netlists with their parasitics, in two ways (``runs/power.rst``). The idle
check (``make idle-power``) simulates the testbench's workload at gate level
and takes cycles 600 to 1,100, when all eight partitions carry traffic. This
steady window is the full load that the idle limit is a share of. The
sign-off's power check averages its whole 3,000-cycle run, which includes
reset, configuration and about 430 cycles before the partitions are enabled,
and reads 0.854 of the steady figure in a partition. On the same activity
our setup and the sign-off's give the same figures.

The sign-off's check also counts every SRAM twice, once with the power of
the fakeregfile Liberty model (4.75 mW a macro at 1 GHz) and once more with
the specified 3 or 4 mW. In the release run 24.29 of its 45.23 mW a partition
were SRAM and 20.95 mW standard cells (``runs/release_1_0.rst``), against
24.29 and 20.80 mW in the first full pass. The IR analyses' sign-off load is
the sign-off's figure. Every figure that contains SRAM power rests on the
specified power or on the Liberty model, not on a simulated figure, and is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 48 18 34

   * - Figure
     - mW
     - Run
   * - Planned, a partition with its SRAMs
     - 30
     - plan
   * - Planned, the block
     - 250
     - plan
   * - Standard cells of the block, steady workload
     - 220.75
     - ``make idle-power``, fourth pass (``runs/top_fourth_pass.rst``)
   * - Standard cells of a partition, steady workload, mean of eight
     - 25.58
     - first full pass (``runs/power.rst``)
   * - Standard cells of the top, steady workload
     - 17.02
     - first full pass (``runs/power.rst``)
   * - Standard cells of a partition, the sign-off's run average
     - 20.95
     - partition sign-off, release run (``runs/release_1_0.rst``)
   * - SRAMs of a partition at their specified power (estimate)
     - 10
     - specification value
   * - SRAMs of a partition by the Liberty model, steady workload
       (estimate)
     - 16.55
     - first full pass (``runs/power.rst``)
   * - The block at the steady workload with the specified SRAMs
       (estimate)
     - about 301, 430 mA at 0.7 V
     - 220.75 mW above plus 80 mW of SRAM
   * - The sign-off's power of a partition, SRAMs counted twice (estimate)
     - 45.23
     - partition sign-off, release run (``runs/release_1_0.rst``), the same
       at b71b539 (``runs/clean_checkout_b71b539.rst``)
   * - The sign-off's power of the block, SRAMs counted twice (estimate)
     - 376.0
     - top sign-off, second release run (``runs/release_1_0_second_run.rst``)
   * - Standard cells of the block, idle run
     - 24.73
     - ``make idle-power``, run r14c (``runs/filter_branch_layout.rst``)

In run r14c the idle run draws 11.26% of the steady workload's standard-cell
power (219.52 mW), against the limit of 14% (30.7 mW). Of its 24.73 mW,
13.57 mW is clock power, against 36.17 mW at the workload. The filter
branches run on the ungated clock while idle, with zero inputs; the split of
the idle power by branch was not measured. A partition's standard
cells draw 25.6 mW in the steady window against the 20 mW planned, with 1.6
times the planned cells at synthesis. The two copies at the ends of the row
draw less than the inner six, because one of their neighbor filters never
gets a valid power input.

The steady standard-cell power has hardly moved since the first full pass,
which read 221.65 mW. The second and third passes read 220.9 mW
(``runs/top_second_pass.rst``, ``runs/top_third_pass.rst``) and the fourth
220.75 mW. The split by level, and by group below, was measured on the first
full pass only. In its steady window a partition's standard-cell power goes
as follows. The registers of every unit count under registers.

=============================================  ========  ======
Group, routed first pass                       mW        Share
=============================================  ========  ======
Rotation                                       7.98      31.2%
Registers                                      5.35      20.9%
Clock tree (buffers, inverters, clock gates)   4.21      16.5%
Both neighbor filters                          3.40      13.3%
Power unit                                     1.68      6.6%
LMS unit                                       0.68      2.7%
Other logic, port and hold buffers, leakage    2.27      8.9%
Standard cells                                 25.58     100%
=============================================  ========  ======

Verification
------------

A reference model is written from Ironstone-XPMC interface, and a
self-checking testbench of the top compares every output with it cycle by
cycle. The partitions are tested where they stand, in the top. The
testbench has these runs, and all twelve pass on the RTL at ``TAPS`` = 3 in the
sign-off command's bench check, with the workload at 32 symbols a cycle. The
notes "Testbench cases" list what each run covers in detail, and which
mutants no run can catch.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - workload
     - the power virus: all eight subcarriers with full-scale random 16QAM,
       LMS updates every cycle and every gate open. It prints
       ``FIGURE symbols_per_cycle``, which must be 32, and gives the
       activity for power. Taps are rewritten and every tap address is read
       while the traffic runs
   * - idle
     - no subcarrier provisioned and only configuration traffic. It checks
       that the gates close and gives the activity for the idle power check
   * - config_errors
     - undefined opcodes, bad marker and parity, wrong length, target and
       address, truncated packets, stray payload words, and back-to-back
       packets with ``cfg_out_ready`` held low
   * - exchange
     - a single-vector power impulse on each neighbor at fine delays 0 and
       7, checking the link latency and which vector it rotates
   * - lms
     - LMS training against the model, the error-to-tap latency, MU and
       LOOP_DELAY at both ends, and a configuration write that meets the LMS
       update of the same tap
   * - reset_mid
     - reset asserted in each cycle of a packet and in mid-traffic, and an
       access in the first cycle after reset ends
   * - reset_min
     - reset at the minimum length from a random start with every
       subcarrier unprovisioned, then the first vectors after reset
   * - provision
     - one subcarrier unprovisioned and provisioned again in mid-traffic
       while both neighbors run, with DEPTH raised while it is idle and
       errors arriving throughout, and every tap read back
   * - band_edges
     - subcarriers 0 and 7, and one subcarrier provisioned alone, whose
       aggregate term must be zero. Full-scale power on all eight drives
       the aggregate term of the band edges into saturation
   * - depth
     - DEPTH at both ends of its range, including 63 with register B and
       63 right after reset, with gaps in ``sym_in_valid``, against the
       SRAM model that corrupts data on a collision
   * - scan_mode
     - full traffic with ``scan_clk`` running, then ``scan_mode`` raised with
       both clocks stopped. ``clk`` alone must change no output, and the
       next cycles run on ``scan_clk`` against the model
   * - idle_filter
     - the filter branch across idle: errors of drained vectors returning
       after a DEPTH change at L = 114, each updating its tap with
       ``x(q - 10 - c)``, and a neighbor impulse just before provisioning at
       DEPTH 0 to 2 that must rotate the first vectors

The sign-off command covers the testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing, layout, power, the ``ir`` check and
the decks. Our own scripts cover the rest. Those marked in place run in CI
or from ``make checks``. The reset, scan shift and latency scripts were each
seen to fail on a planted fault, as the run record "Own checks: reset, scan
shift and fixed latencies" shows.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Script
     - Rule
     - Status
   * - Four-state reset check
     - an Icarus simulation from an unknown start in which no control output
       is unknown after a reset of the minimum length, first with every
       partition idle and then with all of them provisioned
     - in place, ``make check-reset``
   * - Scan shift
     - a pattern shifted through every chain, allowing for the inversions
       traced in the netlist. The partition's 8 chains and the top's own 4
       run now, on the placed netlists. The top's wiring of bits 0 to 63 to
       the partitions is not simulated yet
     - in place, ``make check-scan``
   * - Flat timing
     - setup and hold of the flat design at the slow and fast corners, both
       netlists and every partition's parasitics by ``read_spef -path``,
       both modes
     - in place, ``make flat-timing``
   * - Floorplan
     - partition starting utilization within 1 point of 53%, the SRAM halos
       and pin-edge bands, SRAM pins on the M4 tracks, pin sides, upright
       SRAMs, 8 chains and the layer
       limits. The top's channels of 10 um or less are checked as the
       partitions are placed
     - in place for the partition, in CI
   * - SLVT share
     - 35% of cells or less, on each placed partition, and over every logic
       cell of the routed design (the top and eight partition copies)
     - in place for the placed partition, in CI, and ``make check-slvt``
   * - Clock report
     - insertion delay and skew at every register and SRAM clock pin of
       each routed level, slow and fast, and the top's partition pins with
       the view's own latency
     - in place, ``make clock-report``
   * - Idle power
     - standard-cell power in the idle run at 14% of the workload's or less
     - in place, ``make idle-power``
   * - Latencies
     - exchange at most 5 cycles beyond the fine delay, error to tap at most
       5 cycles, and the tap accumulate in one cycle
     - in place, ``make check-latency``
   * - Per-instance IR
     - partition and top drops added location by location from the
       extracted currents, 2.4% or less at the workload (3% at 1.25 times),
       and a failure when the applied current misses the workload's total
     - in place, ``make ir-sum``

RTL freeze
----------

The RTL is frozen at commit f7d88b8, the last change to ``rtl/`` and ``sim/``.
The first full pass to GDS found nothing that needs an RTL change.
Its two netlist faults were in synthesis, not in the RTL, and both are fixed
there. Memory widening renamed the power unit's register arrays, so synthesis
now maps register arrays word by word first (e434f4c). The coarse pass folded
the eight ``partition_rst_n`` copies of ``xpmc_top_regs`` into one flop, which
drove every partition's reset from the middle of the die and missed flat
timing on that path. Synthesis now splits the registers named in
``XPMC_KEEP_REGISTERS`` into single-bit flops and keeps each (89229b4), so the
top's netlist has eight, and its placement puts each in front of its
partition's ``rst_n`` pin. From here an RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.
