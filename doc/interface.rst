Ironstone-XPMC interface
========================

This document gives what is seen at the ports and registers of ``xpmc_top``
and of its partition ``xpmc_subcarrier``, cycle by cycle, so that a testbench
and a reference model can be written from it alone. Every output is a
register output, or a gate of two registers in the case of ``cfg_in_ready``.

Conventions
-----------

A cycle is the time between two rising edges of ``clk``. "Cycle n" is the
cycle that begins at edge n, and a register "in cycle n" holds the value it
took at edge n. An input "in cycle n" is sampled at edge n+1. A field
``[h:l]`` is a bit range with bit 0 the least significant. All arithmetic on
signed quantities is two's complement. ``>>>`` is an arithmetic right shift,
which rounds towards minus infinity. ``sat8`` and ``sat16`` clamp to the signed
range of 8 and 16 bits.

Every data output is zero while its valid is low. This holds for
``sym_out_data``, ``cfg_out_data``, ``pwr_out_data``, ``agg_in_data`` and the
exchange links.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - core clock, 1.0 GHz
   * - ``scan_clk``
     - 1
     - in
     - scan shift clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - reset, active low, asynchronous to ``clk``
   * - ``scan_mode``
     - 1
     - in
     - 1 selects ``scan_clk`` for every register
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - 68 each
     - in, out
     - scan chains; bits 8i+7 to 8i belong to partition i, bits 67 to 64 to the top
   * - ``sym_in_data``
     - 8 x 128
     - in
     - symbol vectors from the equalizer, bits 128i+127 to 128i for subcarrier i
   * - ``sym_in_valid``
     - 8
     - in
     - one bit per subcarrier
   * - ``sym_out_data``, ``sym_out_valid``
     - 8 x 128, 8
     - out
     - rotated vectors to carrier recovery, same format
   * - ``err_in_data``
     - 8 x 10
     - in
     - phase error from carrier recovery, signed (see `LMS unit`_), bits
       10i+9 to 10i
   * - ``err_in_valid``
     - 8
     - in
     - one bit per subcarrier
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_ready``
     - 32, 1, 1
     - in, in, out
     - configuration request stream
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_ready``
     - 32, 1, 1
     - out, out, in
     - configuration response stream

There is no backpressure on the symbol and error streams. A vector is taken
in every cycle in which its valid is high and the subcarrier is enabled.

Symbol format
~~~~~~~~~~~~~

A vector holds four dual-polarization symbols. Symbol k (0 to 3) occupies bits
32k+31 to 32k. Within a symbol, the bytes from the least significant up are
XI, XQ, YI and YQ, each an 8-bit signed value.

Partition ports
---------------

Every partition port except ``clk``, ``rst_n`` and the scan ports goes
straight to or from a register inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - clock from the top's clock mux
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, from a register in the top
   * - ``sym_in_data``, ``sym_in_valid``
     - 128, 1
     - in
     - symbol vector
   * - ``sym_out_data``, ``sym_out_valid``
     - 128, 1
     - out
     - rotated vector
   * - ``err_in_data``, ``err_in_valid``
     - 10, 1
     - in
     - phase error
   * - ``pwr_out_data``, ``pwr_out_valid``
     - 12, 1
     - out
     - power of this subcarrier, unsigned
   * - ``pwr_lower_data``, ``pwr_lower_valid``
     - 12, 1
     - in
     - power of subcarrier i-1
   * - ``pwr_upper_data``, ``pwr_upper_valid``
     - 12, 1
     - in
     - power of subcarrier i+1
   * - ``agg_in_data``, ``agg_in_valid``
     - 16, 1
     - in
     - aggregate term, unsigned
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``
     - 1, 1, 8, 32
     - in
     - register request
   * - ``cfg_rsp_valid``, ``cfg_rsp_rdata``
     - 1, 32
     - out
     - register response
   * - ``enable``
     - 1
     - in
     - provision bit from the top
   * - ``scan_mode``, ``scan_en``
     - 1, 1
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - scan chains

The partition has one parameter, ``TAPS``, the number of taps of each neighbor
filter. The top instantiates every partition without overriding it.

Configuration packets
---------------------

The host writes request packets on ``cfg_in`` and reads response packets on
``cfg_out``. Both streams use valid and ready. A word moves at a rising edge
when valid and ready are both high in the cycle before it. A request word may
be changed or withdrawn before it is accepted. Bit 31 tells the two kinds of
word apart: it is 1 in every header and 0 in every payload word.

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31
     - header flag
     - 1
   * - 30:28
     - marker
     - ``101``
   * - 27
     - parity
     - makes the number of ones in the whole word even
   * - 26:24
     - opcode
     - 0 write, 1 read; others are undefined
   * - 23:20
     - length
     - payload words that follow: 2 for a write, 0 for a read
   * - 19:16
     - tag
     - returned in the response
   * - 15:12
     - target
     - 0 to 7 for partition i, 8 for the top registers
   * - 11:8
     - reserved
     - ignored
   * - 7:0
     - address
     - register address

Payload word
~~~~~~~~~~~~

A write carries its 32-bit data in two payload words. Bit 31 is 0, bits 30 to
16 are ignored, and bits 15 to 0 carry data bits 15 to 0 in the first word and
31 to 16 in the second.

Response
~~~~~~~~

Every request packet gets exactly one response packet, unless a reset cuts it
(see `Reset`_).
The response header has the layout of a request header with the opcode field
replaced by a status. Tag, target and address are copied from the request
header, and the reserved bits are 0. The length is 2 for a successful read,
followed by two payload words with the read data in the format above, and 0
otherwise.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Cause
   * - 0
     - OK
     - the request was carried out
   * - 1
     - BAD_HEADER
     - marker or parity wrong
   * - 2
     - BAD_OPCODE
     - opcode other than 0 or 1
   * - 3
     - BAD_LENGTH
     - length not 2 for a write or not 0 for a read
   * - 4
     - BAD_TARGET
     - target above 8
   * - 5
     - BAD_ADDRESS
     - top register address above 3, or a write to address 0 of the top
   * - 6
     - TRUNCATED
     - a header arrived while a write still expected payload

The checks are made in the order of the table and the first that fails gives
the status. Partition addresses are not checked. An error response goes out
in place of carrying out the request, so nothing is written.

Decoder behaviour
~~~~~~~~~~~~~~~~~

The decoder handles one packet at a time. It holds ``cfg_in_ready`` low in the
cycle after it accepts a word, while it looks at that word, so it takes at
most one word every two cycles.

* A payload word that arrives with no packet open is dropped without a
  response. This covers the payload of a rejected header, the payload of a
  packet cut by reset, and any extra words.
* A good write header opens a packet that expects two payload words.
* A header that arrives while a packet is open ends the open packet with a
  TRUNCATED response, whose tag, target and address are the open packet's. The new header is kept and handled after that response
  has gone out.
* A good read header, the second payload word of a write, and any header that
  fails a check complete the request. ``cfg_in_ready`` then stays low until
  the last word of the response has been accepted.

Request timing
~~~~~~~~~~~~~~

Let A be the edge at which the word that completes a request is accepted. For
a kept header after a truncation, A is the edge after the one that accepted
the last word of the TRUNCATED response.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - ``cfg_req_valid`` and its fields at partition ports
     - cycle A+1, one cycle
   * - partition register written
     - edge A+3
   * - partition read data taken from the register values of
     - cycle A+2
   * - partition ``cfg_rsp_valid`` and ``cfg_rsp_rdata``
     - cycle A+3, one cycle, also for a write (read data 0)
   * - top register written, or read
     - edge A+2, from the values of cycle A+1
   * - response header on ``cfg_out`` with ``cfg_out_valid`` high
     - from cycle A+5, for every request and error

A partition takes a request in every cycle, each with the timing above.

Each response word stays on ``cfg_out_data`` until it is accepted. The next
word of the same response appears in the cycle right after the edge that
accepted the previous one. If the last word is accepted at edge X,
``cfg_out_valid`` is low from cycle X and ``cfg_in_ready`` is high again from
cycle X+1. The exception is a TRUNCATED response with a kept header. The kept
header is examined in cycle X+1 with ``cfg_in_ready`` low, as a word accepted
at edge X+1. Ready then rises in cycle X+2 if the header opens a write, and
stays low until the response if it completes a request. When no packet is
in progress, ``cfg_in_ready`` is high in every cycle except the one after an
accepted word.

Example: a read of partition 2 register 0x10 with tag 5 is the single header
``0xD1052010`` (bit 27 is 0 because the other bits already hold an even
number of ones). Accepted at edge 100, it puts ``cfg_req_valid`` on partition 2
in cycle 101, and the response header ``0xD0252010`` with two payload words is
offered from cycle 105.

Top registers
-------------

Target 8 addresses the top registers. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read
     - 0x58504D43
     - constant
   * - 0x01
     - PROVISION
     - read, write
     - 0
     - [7:0] provision bit of each subcarrier
   * - 0x02
     - DELAY_UP
     - read, write
     - 0
     - [3i+2:3i] fine delay of the link from subcarrier i to i+1, i = 0 to 6
   * - 0x03
     - DELAY_DOWN
     - read, write
     - 0
     - [3i-1:3i-3] fine delay of the link from subcarrier i to i-1, i = 1 to 7

Partition registers
-------------------

Targets 0 to 7 address the partition registers. A read of an unused address
returns 0 and a write to one is ignored. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - read, write
     - 0x0000080B at ``TAPS`` = 3
     - [5:0] DEPTH, reset 10 + floor(TAPS/2); [11:8] MU, reset 8; [16] LMS_ENABLE, reset 0
   * - 0x01
     - LOOP_DELAY
     - read, write
     - 16
     - [6:0] D; bits above 6 of a write are ignored, and a D outside 2 to
       128 - TAPS stores the nearest end of that range (200 stores 72, 0x100
       stores 2)
   * - 0x02
     - STATUS
     - read
     - 0x00000300 at ``TAPS`` = 3
     - [0] enable_q; [1] root clock gates open; [15:8] TAPS
   * - 0x10 + c
     - LOWER_TAP c
     - read, write
     - 0
     - [15:0] signed tap c of the lower filter, c = 0 to TAPS - 1
   * - 0x18 + c
     - UPPER_TAP c
     - read, write
     - 0
     - [15:0] signed tap c of the upper filter, c = 0 to TAPS - 1

Partition timing
----------------

All times below are partition port cycles. The west branch and the rotation
sit behind root clock gates, and the rest of the partition is on the ungated
clock (see `Idle`_). A gated register changes at edge t+1 only if the gate
enable is high in cycle t.

Input
~~~~~

The input register takes ``sym_in_valid`` and enable and reset into its valid
bit: ``in_valid(t+1) = sym_in_valid(t) & enable_q(t) & !reset(t)``. Its data is
``sym_in_data(t)``.

Power unit
~~~~~~~~~~

For the vector in the input register in cycle t, ``p`` is the sum of the
squares of its sixteen bytes (19 bits), and
``pwr = min(4095, (p + 32) >> 6)``. ``pwr_out_data`` and ``pwr_out_valid`` in
cycle t+4 carry ``pwr`` and ``in_valid(t)``.

Symbol delay
~~~~~~~~~~~~

Two SRAMs side by side hold 64 vectors, and a 64-entry ring of flops holds
their valid bits. At every gated edge the input register's data and valid are
written at the write pointer ``wp``, which then advances by one modulo 64. With
``d`` the DEPTH in cycle n, the read address in cycle n is ``wp - (d + 1)``
for d up to 62 and ``wp - 63`` for d = 63, where wp is the address being
written at edge n+1. The word read at edge n+1 is held in a read register in
cycle n+1. At edge n+2 a second register B takes the read register, and the
output register takes B if DEPTH is 63 in cycle n+1, or the read register
otherwise. The valid ring is read the same way. A read never meets the write on one address at any DEPTH.

With DEPTH constant at d and the gates open, a vector in the input register in
cycle t reaches the output register in cycle t + d + 3. A change of DEPTH takes
effect at once, so around it some vectors leave twice and some not at all.

Neighbor filters and phase
~~~~~~~~~~~~~~~~~~~~~~~~~~

The filters and the phase unit are on the ungated clock, so they follow the
neighbors' power and the aggregate term at every edge outside reset, also
while the subcarrier is idle. The power inputs are registered with their data forced to zero while
their valid is low: ``x_l(t+1) = pwr_lower_valid(t) ? pwr_lower_data(t) : 0``,
and likewise ``x_u`` and ``g`` for the upper input and the aggregate. The filter
outputs in cycle t+3 are

``y_l(t+3) = sum over c of lower_tap[c](t) * x_l(t - c)``

and likewise ``y_u``, each a full-precision signed sum. The phase sum is a
32-bit signed value ``P(t+4) = y_l(t+3) + y_u(t+3) + (g(t) << 6)``. The angle
is ``a(t+5) = P(t+4)[27:16]``, twelve bits for one turn. Sine and cosine in
cycle t+6 come from a quarter-wave table of 256 entries,
``T[k] = round(511 * sin((2k + 1) * pi / 1024))``, indexed by ``i = a[9:2]``:

.. list-table::
   :header-rows: 1

   * - ``a[11:10]``
     - sine
     - cosine
   * - 0
     - T[i]
     - T[255 - i]
   * - 1
     - T[255 - i]
     - -T[i]
   * - 2
     - -T[i]
     - -T[255 - i]
   * - 3
     - -T[255 - i]
     - T[i]

Rotation
~~~~~~~~

The vector in the symbol delay output register in cycle t is rotated by the
sine ``s`` and cosine ``c`` of cycle t. For each of the eight complex samples
(XI, XQ) and (YI, YQ):

``I' = sat8((I*c - Q*s + 256) >>> 9)`` and ``Q' = sat8((I*s + Q*c + 256) >>> 9)``

``sym_out_data`` and ``sym_out_valid`` carry the result in cycle t+4.

End to end, a vector on ``sym_in`` in cycle n leaves on ``sym_out`` in cycle
n + d + 8, rotated by the angle formed from ``x(n + d - 2 - c)`` through tap c
and from ``g(n + d - 2)``.

LMS unit
~~~~~~~~

A rotation index k runs from 0 to 2 TAPS - 1. It is 0 after reset and
advances by one, wrapping, at every edge outside reset. Index k < TAPS names
lower tap k and the regressor ``x_l``. Index k >= TAPS names upper tap
k - TAPS and the regressor ``x_u``. Write c for the tap number within its
filter.

The error register takes ``e_valid(p) = err_in_valid(p-1) & enable_q(p-1)`` and
the error data. For the error in the register in cycle p, the rotation index
is k(p), and the regressor is ``x(p - D - c)`` read from the power history,
with D the LOOP_DELAY in cycle p-1. That is the sample that formed the phase
of the vector that left ``sym_out`` in cycle p - 1 - L when D = L + 11, where
L is the carrier recovery's delay from ``sym_out`` to ``err_in``. This holds
whether or not the gates closed in between.

The power history is one 128x64 SRAM. At every edge outside reset it stores
the pair ``x_l``, ``x_u`` of the cycle before and its pointer advances.
A fill count, cleared by reset, counts these writes up to 127. The regressor
is the pair written ``a = D + c - 1`` writes before edge p, or zero if the fill
count in cycle p-1 is below a. The legal range of D keeps a between 1 and 126,
so a read never meets the write on one address.

The product ``e * x`` (22 bits) is registered in cycle p+2. At edge p+3 the
tap is updated to ``sat16(tap + (product >>> MU))``, with MU of cycle p+2,
provided the error was valid and LMS_ENABLE and enable_q are both 1 in cycle
p+2. A configuration write to the same tap at the same edge wins and the
update is dropped. The new tap is used by the filters from cycle p+3, four
cycles after the error was on ``err_in``.

The phase error on ``err_in`` is ``e = arg(d * conj(z))``, where z is the
vector's symbol on ``sym_out`` and d the decision on it, in units of
2 pi / 4096, the unit of the angle a. A positive e raises the tap that it
updates (unless the regressor is 0), and with it the angle a, which turns
later symbols towards their decisions. With this sign the update converges.
An error scaled by 2^k acts as MU - k would.

Idle
~~~~

``enable_q`` is the partition's register of its ``enable`` port. A drain counter
is loaded with 80 in every cycle after one in which enable_q is 1, and
otherwise counts down to 0. Reset clears enable_q and the drain counter,
whatever the enable port is, so the gates close after the last reset edge.
The gate enable in cycle t is ``reset(t) | enable_q(t) | drain(t) != 0``.

The gate enable drives two root clock gates, one for the west branch (input
register, power unit, symbol delay with its valid ring) and one for the
rotation. Both branches keep running for 80 cycles after enable falls, with
valid low at the input. That writes zeros over the whole valid ring and
empties both branches, whatever the DEPTH. The filter branch (neighbor
filters, phase unit, power history, LMS unit with the taps), the
configuration registers, enable_q, the drain counter and the request and
response registers are on the ungated clock.

An error is taken only if it reaches ``err_in`` while enable_q is 1, and an
update only if enable_q is 1 in the cycle before the update edge (see
`LMS unit`_). Errors that arrive while the subcarrier is disabled change no
tap. An error that arrives while enable_q is 1 again is taken, also if its
vector left before the subcarrier was disabled, and with D = L + 11 its
regressor is the sample that formed that vector's phase.

When enable rises, the gates open at the next edge. Vectors that arrived while
the subcarrier was disabled are dropped, and ``sym_out_valid`` stays low until
the first new vector has passed the delay. The first new vectors are rotated
by the neighbors' power and the aggregate term of their own cycles, as given
in `Neighbor filters and phase`_.

Top timing
----------

Reset
~~~~~

``rst_n`` passes two synchronizer flops. The second gives the top's reset
``rst_sync``, which acts at the third edge counting the edge that first
samples ``rst_n`` low. A
register per partition copies rst_sync to that partition's ``rst_n`` port, so
the partitions reset at the fourth edge. Every clock gate is open while its
reset is asserted.

``cfg_in_ready`` is the ready register ANDed with the inverse of rst_sync, so
it is low from the cycle in which rst_sync asserts, and no word is accepted at
the edge that resets the decoder. A reset cuts a response under way: words
accepted up to the third edge stand, and the rest are lost. A request whose
response header has not been accepted by then, including a packet cut before
its last word, gets no response. If rst_sync is released (deasserted) from
cycle r, the partitions' reset registers release their ``rst_n`` (high) from
cycle r+1 and ``cfg_in_ready`` rises in cycle r+2, so the first accepted word
finds every level out of reset.

Symbols and errors that arrive while a partition is in reset are dropped, and
vectors in flight inside it are lost. Each valid output is a register and goes
low at the edge at which its level's reset acts, and stays low for the rest
of the reset. For ``cfg_out_valid`` that is the third edge, so a response word
offered in the cycle in which rst_sync asserts can still be accepted. For the
partitions' outputs it is the fourth edge, so a vector can still leave in the
cycle in which a partition's ``rst_n`` is low.

``rst_n`` must stay low for at least 4 cycles of ``clk``, with ``clk``
running. Two cycles make sure that the synchronizer samples it low at one
edge whatever its phase, and the other two are margin. Every register whose value can reach an output is reset
synchronously, including the filter delay lines, the link delay lines and the
aggregate pipeline, so no flush is needed beyond the reset itself. The SRAM
contents are not cleared. The valid ring hides the symbol SRAMs, and the fill
count hides the power history.

Enable
~~~~~~

The PROVISION register drives a register per partition whose output is that
partition's ``enable`` port. A write to PROVISION at edge A+2 reaches the port
in cycle A+3 and the partition's enable_q in cycle A+4.

Power exchange
~~~~~~~~~~~~~~

A source register per partition takes that partition's power, forced to zero
and invalid when its enable register is 0:
``src_i(t+1) = en_i(t) & pwr_out_valid_i(t) ? pwr_out_data_i(t) : 0``, and
its valid bit is ``en_i(t) & pwr_out_valid_i(t)``. Valid travels with the data
along the delay lines.
Each of the 14 links has a seven-stage delay line from its source register
and a destination register that drives the neighbor's input. With f the
link's fine delay in cycle t, the destination takes ``src(t)`` if f is 0, and
otherwise stage f of the line. So with f held constant, ``pwr_out`` of cycle t
reaches the neighbor's port in cycle t + 2 + f.

The link from subcarrier i to i+1 drives ``pwr_lower`` of partition i+1, and
the link from i to i-1 drives ``pwr_upper`` of partition i-1. ``pwr_lower`` of
partition 0 and ``pwr_upper`` of partition 7 are zero with valid low.

Aggregate
~~~~~~~~~

The sum of all eight source registers is ``S(t+1)``, and for each partition
the sum of its own and its neighbors' sources (zero beyond the band) is
``N_i(t+1)``. The fixed FIR with taps 1, 2, 2, 1 gives
``F(t+2) = S(t+1) + 2 S(t) + 2 S(t-1) + S(t-2)``, and ``Fn_i`` likewise from
``N_i``. Partition i receives ``agg_in_data = min(65535, (F - Fn_i) >> 1)`` in cycle
t+3, a 16-bit unsigned value. Only the band-edge partitions, with six
subcarriers beyond their nearest, can reach the saturation. ``agg_in_valid`` in cycle t+3 is high if any source
register was valid in cycles t-3 to t.

Top idle
~~~~~~~~

The source registers, link delay lines, destination registers and the
aggregate pipeline sit behind a root clock gate. Its enable is high during
reset, while any partition enable register is 1, and for 32 cycles after the
last one falls. The decoder, the registers and the reset and enable registers
are on an ungated branch. By the time the gate closes, the destination
registers and ``agg_in`` hold zero with valid low, and the partitions' filter
branches go on taking them at every edge.

Outcomes when requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SRAM read and write on one address in one cycle
     - never happens at any DEPTH or legal LOOP_DELAY; the simulation model returns corrupt data if it does
   * - configuration write and LMS update of one tap at one edge
     - the configuration write wins and the update is dropped
   * - configuration write to a register in use by traffic
     - takes effect at edge A+3 in a partition, A+2 in the top, with no hold of the traffic
   * - DEPTH changed while enabled
     - some vectors leave twice and some are lost, as described above; change it while unprovisioned
   * - DEPTH raised while unprovisioned, after STATUS bit 1 reads 0
     - no old vector leaves, because the drain cleared the valid ring
   * - fine delay changed in mid-traffic
     - takes effect at once; some power samples repeat or drop on that link
   * - partition unprovisioned in mid-traffic
     - its power leaves links and aggregate at once; its outputs drain with valid low and stop
   * - packet cut by reset
     - no response, and its remaining payload words are dropped after reset.
       A reset cuts a response under way: words accepted up to the third edge
       stand, and the rest are lost
   * - header while a write expects payload
     - TRUNCATED response for the open packet, then the new header is handled
   * - back-to-back packets with ``cfg_out_ready`` low
     - ``cfg_in_ready`` stays low until the response is accepted, so no word is lost
   * - errors arriving while unprovisioned
     - dropped; taps stay as written until the first error after enable rises
   * - error of a vector that left before unprovisioning, arriving after
       re-provisioning
     - taken, and with D = L + 11 its regressor is the sample that formed
       that vector's phase
