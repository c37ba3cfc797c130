Plaster-RDT bus plan
====================

Every top-level bus of ``plaster_rdt`` starts and ends at a register. The
spine's registers face the header, verdict and acknowledgment ports and the
inner slices' own interfaces. The outer slices reach the spine through their
inner neighbour, whose pass-through ports (``thru_outer_*`` on the outer
side, ``thru_spine_*`` on the spine side) hold one station register each way.
The two halves of the row are mirror images, so ``u_slice0`` and ``u_slice1``
are described and ``u_slice3`` and ``u_slice2`` follow.

Buses
-----

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - From, to
     - Stations
     - Route
   * - header in
     - 98 (``hdr_valid``, ``hdr_data``, ``hdr_ready``)
     - south pins at the spine, spine intake register
     - none
     - straight north from the pins into the spine region
   * - verdict out
     - 33 (``vrd_valid``, ``vrd_data``)
     - spine verdict register, south pins at the spine
     - none
     - straight south to the pins
   * - acknowledgment out
     - 130 (``ack_valid``, ``ack_data``, ``ack_ready``)
     - spine acknowledgment register, north pins at the spine
     - none
     - straight north to the pins, under the band only on M2 to M5
   * - inner slice's own interface
     - 240 per inner slice (request 90, result 20, acknowledgment 130)
     - spine dispatch, verdict and acknowledgment FIFOs, inner slice's
       spine-side pins
     - none
     - across the 6.5 um channel into the spine region
   * - outer slice's traffic, spine hop
     - 240 per inner slice
     - spine, inner slice's ``thru_spine_*`` pins
     - one register each way inside the inner slice
     - same channel as the own interface
   * - outer slice's traffic, channel hop
     - 240 per outer slice
     - outer slice's own pins, inner slice's ``thru_outer_*`` pins
     - none at the top
     - straight across the 6.5 um channel, each pin at its partner's
       height
   * - configuration broadcast
     - 89 on each of the four request buses (``req_valid``, ``req_data``
       with ``config`` set)
     - spine dispatch register, all four slices in the same cycle
     - as the request buses
     - the request buses' own wires
   * - unused pass-through inputs of the outer slices
     - 240 per outer slice
     - tie cells in the die-edge strip
     - none
     - one tie per 16 pins

A configuration write has no wires of its own. The spine sends it on every
request bus at once and waits for a credit from each slice, so it takes the
request buses' layers and slack, and reaches the outer slices one cycle
after the inner ones.

Over the slices the top routes on M7 only, and M6 is free in the reserved
band across the whole die (doc/integration.rst). Inside an inner slice the
pass-through runs from its west-edge pins to the station registers and on
to its east-edge pins on M2 to M6, below the band. Those wires belong to the
slice's layout and are not in the shares below.

No bus needed a station at the top. The outer slices' traffic takes two
cycles more than the inner slices' (one station each way), which the
latency table of the plan includes (12 against 10 cycles).

Measured layers and slack
-------------------------

The tables below are measured on the layouts, and ``make bus-layers``
writes them again from the top's final DEF and the newest ``make
flat-timing`` run. Each hop's slack counts from the mean clock arrival over
the registers of both levels where it meets a port.

.. The tables below are written by scripts/bus_layers.py (make bus-layers).

Layer shares
~~~~~~~~~~~~

Share of each bus's routed wire length on each layer, from the top's final DEF
(``build/plaster_rdt/final/plaster_rdt.def``, written 2026-12-23 23:17 UTC). A
bus counts every net from its register to the slice pin or port, repeaters and
hold buffers included. Wires inside the slices are not in the top's layout and
are left out.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Wire (um)
     - Per bit (um)
     - M2 %
     - M3 %
     - M4 %
     - M5 %
     - M6 %
     - M7 %
   * - header in
     - 98
     - 3030
     - 31
     - 7
     - 30
     - 4
     - 46
     - 0
     - 12
   * - verdict out
     - 33
     - 1235
     - 37
     - 4
     - 15
     - 3
     - 36
     - 0
     - 42
   * - acknowledgment out
     - 130
     - 1631
     - 13
     - 15
     - 28
     - 13
     - 37
     - 1
     - 6
   * - ``u_slice1`` request
     - 90
     - 2019
     - 22
     - 28
     - 13
     - 49
     - 8
     - 0
     - 2
   * - ``u_slice1`` result
     - 20
     - 2806
     - 140
     - 2
     - 15
     - 13
     - 34
     - 6
     - 30
   * - ``u_slice1`` acknowledgment
     - 130
     - 7488
     - 58
     - 7
     - 16
     - 40
     - 32
     - 4
     - 1
   * - ``u_slice0`` request, spine hop
     - 90
     - 1693
     - 19
     - 41
     - 9
     - 40
     - 6
     - 4
     - 
   * - ``u_slice0`` request, channel hop
     - 90
     - 592
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice0`` result, spine hop
     - 20
     - 1266
     - 63
     - 5
     - 12
     - 32
     - 29
     - 14
     - 7
   * - ``u_slice0`` result, channel hop
     - 20
     - 132
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice0`` acknowledgment, spine hop
     - 130
     - 7737
     - 60
     - 4
     - 15
     - 28
     - 41
     - 8
     - 4
   * - ``u_slice0`` acknowledgment, channel hop
     - 130
     - 855
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice2`` request
     - 90
     - 1333
     - 15
     - 39
     - 14
     - 35
     - 9
     - 0
     - 3
   * - ``u_slice2`` result
     - 20
     - 2855
     - 143
     - 2
     - 18
     - 16
     - 44
     - 7
     - 13
   * - ``u_slice2`` acknowledgment
     - 130
     - 7886
     - 61
     - 6
     - 14
     - 43
     - 31
     - 5
     - 0
   * - ``u_slice3`` request, spine hop
     - 90
     - 1127
     - 13
     - 61
     - 13
     - 19
     - 5
     - 3
     - 
   * - ``u_slice3`` request, channel hop
     - 90
     - 592
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice3`` result, spine hop
     - 20
     - 1383
     - 69
     - 3
     - 17
     - 32
     - 25
     - 21
     - 1
   * - ``u_slice3`` result, channel hop
     - 20
     - 131
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice3`` acknowledgment, spine hop
     - 130
     - 8049
     - 62
     - 3
     - 15
     - 32
     - 37
     - 9
     - 4
   * - ``u_slice3`` acknowledgment, channel hop
     - 130
     - 854
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - configuration broadcast (the four request buses, both hops)
     - 360
     - 7355
     - 20
     - 34
     - 10
     - 48
     - 6
     - 2
     - 1

Per-hop slack
~~~~~~~~~~~~~

Worst slack of each hop in ps, over both modes, from flat timing of both
levels (``build/checks/flat/route/flat_timing.csv``, written 2026-12-24 00:26
UTC). A station is the pass-through register inside an inner slice.

.. list-table::
   :header-rows: 1

   * - Bus
     - Hop
     - From, to
     - Stations
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - header in
     - ``header``
     - port to spine
     - none
     - 213.9
     - 25.9
     - 347.4
     - 13.1
   * - header in
     - ``header_ready``
     - spine to port
     - none
     - 165.8
     - 99.5
     - 316.9
     - 39.0
   * - verdict out
     - ``verdict``
     - spine to port
     - none
     - 226.9
     - 66.1
     - 348.1
     - 23.7
   * - acknowledgment out
     - ``ack``
     - spine to port
     - none
     - 175.3
     - 40.2
     - 293.4
     - 11.5
   * - acknowledgment out
     - ``ack_ready``
     - port to spine
     - none
     - 183.0
     - 30.5
     - 282.9
     - 14.9
   * - ``u_slice1`` request
     - ``req``
     - spine to u_slice1
     - none
     - 549.0
     - 109.4
     - 755.3
     - 55.3
   * - ``u_slice1`` request
     - ``req_credit``
     - u_slice1 to spine
     - none
     - 429.9
     - 140.1
     - 679.6
     - 69.7
   * - ``u_slice1`` result
     - ``res``
     - u_slice1 to spine
     - none
     - 218.3
     - 56.3
     - 567.9
     - 34.9
   * - ``u_slice1`` acknowledgment
     - ``ack``
     - u_slice1 to spine
     - none
     - 335.3
     - 56.1
     - 630.9
     - 27.5
   * - ``u_slice1`` acknowledgment
     - ``ack_credit``
     - spine to u_slice1
     - none
     - 601.4
     - 168.1
     - 783.4
     - 77.6
   * - ``u_slice0`` request, spine hop
     - ``req``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 553.6
     - 100.2
     - 750.1
     - 53.0
   * - ``u_slice0`` request, spine hop
     - ``req_credit``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 418.5
     - 151.5
     - 671.9
     - 78.9
   * - ``u_slice0`` request, channel hop
     - ``req``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 458.4
     - 168.0
     - 703.4
     - 83.9
   * - ``u_slice0`` request, channel hop
     - ``req_credit``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 616.1
     - 152.1
     - 779.6
     - 82.2
   * - ``u_slice0`` result, spine hop
     - ``res``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 252.4
     - 66.9
     - 586.5
     - 36.0
   * - ``u_slice0`` result, channel hop
     - ``res``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 563.2
     - 92.3
     - 739.8
     - 53.4
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 305.4
     - 63.0
     - 607.2
     - 30.9
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 616.1
     - 156.3
     - 790.1
     - 75.6
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 513.2
     - 100.8
     - 732.4
     - 58.8
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 588.2
     - 185.6
     - 772.8
     - 86.4
   * - ``u_slice2`` request
     - ``req``
     - spine to u_slice2
     - none
     - 568.2
     - 103.2
     - 765.1
     - 50.4
   * - ``u_slice2`` request
     - ``req_credit``
     - u_slice2 to spine
     - none
     - 419.1
     - 148.9
     - 673.5
     - 74.4
   * - ``u_slice2`` result
     - ``res``
     - u_slice2 to spine
     - none
     - 283.2
     - 68.3
     - 604.0
     - 42.5
   * - ``u_slice2`` acknowledgment
     - ``ack``
     - u_slice2 to spine
     - none
     - 372.9
     - 63.5
     - 642.4
     - 26.9
   * - ``u_slice2`` acknowledgment
     - ``ack_credit``
     - spine to u_slice2
     - none
     - 553.0
     - 214.3
     - 761.1
     - 98.3
   * - ``u_slice3`` request, spine hop
     - ``req``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 568.3
     - 98.3
     - 755.8
     - 50.5
   * - ``u_slice3`` request, spine hop
     - ``req_credit``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 420.7
     - 148.2
     - 673.0
     - 77.5
   * - ``u_slice3`` request, channel hop
     - ``req``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 459.0
     - 167.4
     - 703.6
     - 83.6
   * - ``u_slice3`` request, channel hop
     - ``req_credit``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 615.5
     - 152.8
     - 779.3
     - 82.4
   * - ``u_slice3`` result, spine hop
     - ``res``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 247.6
     - 65.0
     - 584.6
     - 35.5
   * - ``u_slice3`` result, channel hop
     - ``res``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 562.6
     - 93.0
     - 739.6
     - 53.7
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 359.2
     - 68.6
     - 636.6
     - 34.8
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 599.4
     - 171.6
     - 783.4
     - 82.2
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 512.6
     - 101.5
     - 732.1
     - 59.1
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 588.8
     - 185.1
     - 773.0
     - 86.2

.. End of the written tables.

These tables are from the layouts of the closing runs (commit 421f5af), with
the parasitics of those sign-off runs. The tightest hop for setup is
``hdr_ready`` from the spine to its port, at +165.8 ps, and among the slices'
buses the result of ``u_slice1`` into the spine, at +218.3 ps. The tightest
hold is the acknowledgment from the spine to its port, at +11.5 ps. The
longest wire per bit is on the result buses, about 140 to 145 um, because
each result bit fans out to every entry of its verdict FIFO in the spine. The
whole flat run meets setup by +127.1 ps at SS and hold by +10.5 ps at FF.
