Plaster-RDT interface
=====================

Plaster-RDT takes one transport header descriptor per cycle from the receive
parser, tracks the receive window of each source, returns a verdict for every
header to the receive buffer and sends coalesced acknowledgments to the
transmit scheduler. Everything here is seen at the ports of ``plaster_rdt``
and of its hardened partition ``rdt_slice``, and is enough to verify the
block from. One clock, ``clk``, times every port.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.0 GHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, at least 16 cycles
   * - ``hdr_valid``
     - in
     - 1
     - south
     - header descriptor offered
   * - ``hdr_ready``
     - out
     - 1
     - south
     - header descriptor taken at this edge when ``hdr_valid`` is also high
   * - ``hdr_data``
     - in
     - 96
     - south
     - header descriptor
   * - ``vrd_valid``
     - out
     - 1
     - south
     - verdict valid for one cycle; the receive buffer has no ready
   * - ``vrd_data``
     - out
     - 32
     - south
     - verdict word, held while ``vrd_valid`` is low
   * - ``ack_valid``
     - out
     - 1
     - north
     - acknowledgment offered
   * - ``ack_ready``
     - in
     - 1
     - north
     - transmit scheduler takes the acknowledgment at this edge
   * - ``ack_data``
     - out
     - 128
     - north
     - acknowledgment word, held while ``ack_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 20
     - south
     - chain inputs: bits 4k to 4k+3 for ``u_slice``\ k, 16 to 19 for the spine
   * - ``scan_out``
     - out
     - 20
     - south
     - chain outputs, numbered as ``scan_in``

A transfer on a valid/ready pair completes at a rising edge of ``clk`` at
which both are high. ``hdr_ready`` does not depend on ``hdr_valid``, and
``ack_valid`` does not depend on ``ack_ready``. ``hdr_valid`` may fall and
``hdr_data`` may change in any cycle in which the header is not taken, and a
withdrawn offer gets no verdict. Once ``ack_valid`` is high it
stays high, with ``ack_data`` unchanged, until the acknowledgment is taken or
a reset starts. In the RTL the scan outputs are driven low; the chains exist
only in the netlists.

Header descriptor
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``key``
     - source key (endpoint and job)
   * - 55:32
     - ``psn``
     - packet sequence number, modulo 2\ :sup:`24`
   * - 71:56
     - ``handle``
     - packet handle, returned in the verdict
   * - 73:72
     - ``kind``
     - 0 packet, 1 configuration write, 2 and 3 reserved
   * - 80:74
     - ``dist``
     - distance from ``psn`` back to the sender's oldest unacknowledged PSN, 0 to 127
   * - 95:81
     -
     - reserved, ignored

A configuration write carries its data in bits 31:0 and its register address
in bits 55:32. Its ``dist`` field is ignored.

Verdict word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``handle``
     - handle of the header
   * - 16
     - ``deliver``
     - 1 deliver, 0 drop
   * - 19:17
     - ``reason``
     - see the table below
   * - 21:20
     - ``slice``
     - slice that judged a packet; 0 for a configuration write or a reserved kind
   * - 31:22
     -
     - zero

.. list-table::
   :header-rows: 1

   * - Reason
     - Deliver
     - Meaning
   * - 0
     - 1
     - new PSN inside the window, delivered
   * - 1
     - 0
     - duplicate: the PSN is inside the window and already received
   * - 2
     - 0
     - stale: the PSN lies below the window base, so it was received before
   * - 3
     - 0
     - beyond the window: the PSN is 128 or more above the base
   * - 4
     - 0
     - configuration write, consumed by the block
   * - 5
     - 0
     - reserved kind, consumed by the block

Every accepted header gets exactly one verdict, unless a reset starts before
the verdict leaves.

Acknowledgment word
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``key``
     - source key
   * - 55:32
     - ``cum_psn``
     - cumulative PSN: every PSN below it was received
   * - 119:56
     - ``sack``
     - bit i set when PSN ``cum_psn`` + 1 + i was received, i from 0 to 63
   * - 127:120
     - ``count``
     - packets that this acknowledgment covers, saturating at 255

Configuration registers
-----------------------

Each slice holds its own copy of these registers. A configuration write
reaches all four copies, and a write to any other address changes nothing.
The reset values apply after every reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x000000
     - ``ACK_COUNT``
     - 7:0
     - 8
     - release an entry once it covers at least this many packets
   * - 0x000001
     - ``ACK_TIMEOUT``
     - 15:0
     - 1024
     - an entry taken in cycle c is released in cycle c + 1 + ``ACK_TIMEOUT``
   * - 0x000002
     - ``ACK_CONTROL``
     - 0
     - 0
     - bit 0 ``DUP_RELEASE``: a duplicate or stale packet releases its entry at once (from release 1.2)

Upper data bits beyond a register's width are ignored.

Slice selection
---------------

The spine folds the key to ten bits with a fixed exclusive-or matrix:
``h = key[9:0] ^ key[19:10] ^ key[29:20] ^ {8'b0, key[31:30]}``. The packet
goes to slice ``h[1:0]`` (``u_slice0`` to ``u_slice3``) and to set ``h[9:2]``
within it. A source therefore always maps to one slice and one set.

Source contexts
---------------

A slice holds 1,024 contexts as four ways of 256 sets. A context has a key, a
window base ``base`` (24 bits) and a received bitmap over the 128 PSNs from
``base`` to ``base`` + 127. PSNs compare modulo 2\ :sup:`24`: with
``d = (psn - base) mod 2^24``, a packet is inside the window for d below 128,
beyond it for d from 128 to 2\ :sup:`23` - 1, and stale for d of 2\ :sup:`23`
or more. The header gives the sender's oldest unacknowledged PSN as
``t = (psn - dist) mod 2^24``.

A packet whose key is held in its set (a hit) is applied to that context in
three steps, in this order:

1. Jump. When ``(t - base) mod 2^24`` lies from 1 to 2\ :sup:`23` - 1, the
   base moves up to ``t`` and the bits of the PSNs below ``t`` are cleared
   (every bit when ``t`` is 128 or more above the old base). Since ``dist``
   is at most 127, the packet is then inside the window.
2. Judge. Inside the window and already received: duplicate, reason 1.
   Inside the window and not received: its bit is set and it is delivered,
   reason 0. Stale: reason 2. Beyond the window: reason 3.
3. Slide. While the bit at ``base`` is set, it is cleared and the base moves
   up by one.

Without a jump, a stale packet leaves the context unchanged, and the base
slides only when a packet at the base is delivered. Since ``dist`` is at most
127, a packet is never beyond the window of its context after these steps, so
the slices give no verdict of reason 3.

A packet whose key is not held (a miss) takes the least recently used way of
its set, evicting the context there if that way is valid. The new context
starts with ``base = t`` and an empty bitmap, and the packet is then judged
and slid as above, so it is always inside the window. A source whose first
packets arrive out of order, or which returns after an eviction, therefore
restarts at the sender's oldest unacknowledged PSN. A late copy can rebuild
an evicted context below that PSN, and the next packet that the sender sends
moves the base up to its own ``t``, so the acknowledgments follow the sender
and nothing that the sender will resend is lost. An eviction discards the old
context's selective information: its earlier selective acknowledgments are
revoked, and the sender must resend every PSN at or above the last cumulative
PSN it was given.

Every packet, hit or miss and whatever its verdict, makes its context the most
recently used of its set. When a set holds fewer than four contexts, a miss
never evicts.

Acknowledgment coalescing
-------------------------

Each slice has a coalescing table of ``COALESCE_ENTRIES`` entries (21). Every
packet that a slice judges, with any of reasons 0 to 3, updates the entry of
its context, or takes a free entry if its context has none. The entry then
holds the key, ``cum_psn`` equal to the context's base after the packet, the
selective map of the context's bitmap after the packet, and a count of the
packets that updated it. A stale packet therefore repeats the acknowledgment
of a source whose acknowledgment was lost.

An entry is released when any of these holds:

- its count is at least ``ACK_COUNT``;
- it was taken in cycle c and the current cycle is c + 1 +
  ``ACK_TIMEOUT``, so a packet that reaches the table up to ``ACK_TIMEOUT``
  cycles after the one that took the entry still updates it;
- its context is evicted (the entry keeps its own key and figures);
- more than ``COALESCE_ENTRIES`` - 6 entries were held at the end of the
  cycle before (those held, plus the entry taken, less the entries released
  in that cycle), in which case the entry held longest is released early,
  one entry a cycle;
- ``DUP_RELEASE`` is set and a duplicate or stale packet updated or took it
  (from release 1.2).

The six entries kept out of holds cover the four requests between issue and
write-back, the request at the queue head and a source that moves to a new
entry after a count release. Released entries that wait for an
acknowledgment credit count as not held. With k new sources of one slice,
one packet each and no count or timeout release, k - (``COALESCE_ENTRIES`` -
6) entries leave early, each in the cycle after the take that brought the
held count above ``COALESCE_ENTRIES`` - 6.

A released entry takes no more updates: the next packet of its context takes
a new entry. Released entries leave the slice in the order in which they were
taken, and a context takes its next entry only once its previous one is
released, so the acknowledgments of one source leave in the order of their
packets and their ``cum_psn`` never goes back while the context stays held.
Acknowledgments of different slices meet at ``ack_data`` in round-robin order,
so their order across slices is free. No acknowledgment is dropped: with
``ack_ready`` low, the tables fill and the slices, and then ``hdr_ready``,
stop.

Release on a repeated packet (from release 1.2). A duplicate or stale packet
shows that its sender did not see an acknowledgment in time. With
``DUP_RELEASE`` set, a packet judged with reason 1 or 2 releases the entry
that it updates, or the entry that it takes when its context holds none,
exactly as if that entry's count had reached ``ACK_COUNT`` with this packet.
The count includes the packet, the entry takes no later update, its
acknowledgment leaves in take order behind any credit wait, and the context's
next packet takes a new entry. The setting that counts is the one in force
when the packet's header is accepted. With ``DUP_RELEASE`` clear the block
behaves as release 1.1. Verdicts are the same at either setting, and so is
their latency while released acknowledgments do not back up into the
coalescing tables. With the bit set more entries are released, so under
back-pressure the slices stop sooner.

Flow control and ordering
-------------------------

- The block accepts a header in every cycle while no slice queue is full and
  no verdict or acknowledgment buffer backs up.
- Verdicts of one source leave in header order. Verdicts of different slices,
  and the verdict of a configuration write or reserved kind against packet
  verdicts, leave in a free order.
- A configuration write applies to every header accepted after it. Headers
  accepted before it are judged with the old values. A new ``ACK_COUNT`` or
  ``ACK_TIMEOUT`` also applies to entries already held, from the cycle the
  write reaches their slice.
- A verdict leaves at most 15 cycles after its header was accepted, for any
  slice, when no other header contends for the same slice, set or output.
  Cycle 0 is the edge at which the header is accepted, and the count ends at
  the edge at which the receive buffer samples ``vrd_valid`` high for it.
  The bound holds with ``ack_ready`` low while the slice has a free
  coalescing entry. Acknowledgments that wait for ``ack_ready`` contend once
  they fill the table.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two packets of one source in consecutive cycles, or two or three cycles apart
     - judged in header order; the second sees the first one's bit and base
   * - Two new sources in one set, back to back
     - the first takes the least recently used way, the second the next one
   * - A late copy after an eviction: A 100 ``dist`` 0, A 101 ``dist`` 1,
       A evicted, the late A 101 ``dist`` 1, then A 102 ``dist`` 0
     - the late copy rebuilds A at base 100 and is delivered (``cum_psn``
       100). The packet of PSN 102 then moves the base to 102, clears the bit
       of 101 and is delivered (``cum_psn`` 103)
   * - A packet of a source whose entry is released in the same cycle
     - the packet takes a new entry; the released entry does not cover it
   * - Two slices with acknowledgments ready in one cycle
     - round-robin, order free
   * - Verdicts of two slices, or of a slice and the spine, in one cycle
     - round-robin, order free
   * - A configuration write behind packets of any slice
     - every earlier packet is judged with the old values, and entries still
       held follow the new ``ACK_COUNT`` and ``ACK_TIMEOUT``
   * - A header offered in the cycle ``rst_n`` is first sampled low
     - it may be taken; it gets no verdict

Reset
-----

``rst_n`` is synchronous and active low, and must stay low for at least 16
cycles. The block has one clock, so this one reset clears all of it: headers,
verdicts and acknowledgments in flight are discarded, every queue, FIFO and
coalescing entry is emptied, and the configuration registers return to their
reset values. ``hdr_ready``, ``vrd_valid`` and ``ack_valid`` are low from the
first edge at which ``rst_n`` is sampled low until after the reset ends, so no
transfer completes while the logic behind a port is in reset.

After reset each slice clears the valid bit of every set, one set a cycle, and
``hdr_ready`` rises only when all four slices have finished, about 270 cycles
after ``rst_n`` rises. The first header accepted then meets the latency bound.
The 16-cycle minimum covers the reset's own pipeline of three registers to
the slices and the clearing of every clock-gated register, which takes its
reset value because a gate's enable includes the local reset.

Scan
----

Every flip-flop is on a scan chain. Shift runs with ``scan_en`` high at up to
100 MHz. Each slice has four chains, the spine four, and the top 20 in all;
the chains are balanced within each level. ``scan_en`` also opens every clock
gate.

Slice partition ports
---------------------

The slice is drawn in the orientation of ``u_slice1``: the spine is to the
east and the outer neighbour to the west. Every data port is registered inside
the slice. ``REQ_W`` is 88.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - south
     - clock, reset (one register behind the top's), scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - south
     - scan chains
   * - ``req_valid``, ``req_data``
     - in
     - 1, ``REQ_W``
     - east
     - request from the spine
   * - ``req_credit``
     - out
     - 1
     - east
     - one pulse for each request-queue entry freed or made available after reset
   * - ``res_valid``, ``res_data``
     - out
     - 1, 19
     - east
     - verdict of a packet
   * - ``ack_valid``, ``ack_data``
     - out
     - 1, 128
     - east
     - released acknowledgment
   * - ``ack_credit``
     - in
     - 1
     - east
     - one pulse for each acknowledgment slot freed in the spine
   * - ``thru_spine_*``
     - as ``req_``, ``res_``, ``ack_``
     - 240
     - east
     - the outer neighbour's buses on the spine side
   * - ``thru_outer_*``
     - mirror of ``thru_spine_*``
     - 240
     - west
     - the outer neighbour's buses on the outer side

Request word ``req_data``: ``key`` 31:0, ``psn`` 55:32, ``handle`` 71:56,
``set`` 79:72, ``dist`` 86:80 and ``config`` 87 (1 for a configuration write,
whose address and data stand in ``psn`` and ``key``). Result word
``res_data``: ``handle`` 15:0, ``deliver`` 16, ``reason`` 18:17 (a slice
judges reasons 0 to 3 only). A slice returns one result for each packet
request, in request order, and none for a configuration write.

Credits: after reset the spine holds no request credits for a slice, and the
slice returns its eight with eight ``req_credit`` pulses once its table clear
has finished. Each slice holds eight acknowledgment credits after reset, one
for each entry of the spine's acknowledgment FIFO for that slice, and sends an
acknowledgment only with a credit. The spine returns a credit with an
``ack_credit`` pulse whenever it takes an entry from that FIFO. A request
leaves the spine only with a request credit and a free slot in that slice's
verdict FIFO.

Pass-through: each ``thru_outer_`` input passes one register in the slice and
leaves on its ``thru_spine_`` partner, and each ``thru_spine_`` input likewise
leaves on ``thru_outer_``. Each ``thru_outer_`` pin sits at the height of the
own-interface pin that it connects to in the neighbouring slice.

The wide-tag derivative
-----------------------

Release 3.0 ships two products from one commit: release 2.0 and a derivative
whose slices keep the four tag words of a set in one 256x256 SRAM. A chip can
take either.

What is the same
  Every port of ``plaster_rdt`` and ``rdt_slice``, its width, direction and
  meaning; the clock ``clk`` at 832 ps, the modes ``func`` and ``shift``, the
  top's port budgets, reset, scan (4 chains a slice, 20 at the top), the
  function on the ports (the same testbench and model pass unchanged), the
  latency table and throughput, the instance names and orientations of the
  slices, and the reserved M6 band.

What differs
  The memories: each slice holds one ``fakeram7_256x256`` and four
  ``fakeram_256x128``, 20 SRAMs in the block against the specification's 32.
  The tag macro takes 5.76 mW of the slice's 15.36 mW SRAM allowance, a figure
  derived from the four 256x64 macros that it replaces (doc/plan.rst,
  Release 3.0). The outlines: the derivative's slice is 161.784 x 161.460 um and
  its top 726.192 x 181.460 um (2.0: 161.784 x 162.810 and 726.192 x 182.810 um).
  Its hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) stand in their own
  folder, with their own manifest; the slice's internal port budgets differ
  (doc/integration.rst, Release 3.0), the top's do not.
