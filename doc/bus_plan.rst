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
(``build/plaster_rdt/final/plaster_rdt.def``, written 2026-12-24 04:04 UTC). A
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
     - 3200
     - 33
     - 8
     - 31
     - 5
     - 52
     - 0
     - 4
   * - verdict out
     - 33
     - 1254
     - 38
     - 3
     - 11
     - 3
     - 38
     - 1
     - 44
   * - acknowledgment out
     - 130
     - 2766
     - 21
     - 8
     - 22
     - 11
     - 54
     - 0
     - 3
   * - ``u_slice1`` request
     - 90
     - 1875
     - 21
     - 30
     - 12
     - 48
     - 8
     - 1
     - 0
   * - ``u_slice1`` result
     - 20
     - 3005
     - 150
     - 3
     - 19
     - 16
     - 45
     - 4
     - 14
   * - ``u_slice1`` acknowledgment
     - 130
     - 7316
     - 56
     - 9
     - 18
     - 34
     - 30
     - 7
     - 2
   * - ``u_slice0`` request, spine hop
     - 90
     - 1675
     - 19
     - 39
     - 9
     - 38
     - 9
     - 5
     - 1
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
     - 1312
     - 66
     - 6
     - 21
     - 35
     - 21
     - 10
     - 6
   * - ``u_slice0`` result, channel hop
     - 20
     - 170
     - 9
     - 0
     - 12
     - 77
     - 11
     - 
     - 
   * - ``u_slice0`` acknowledgment, spine hop
     - 130
     - 7792
     - 60
     - 9
     - 16
     - 26
     - 38
     - 6
     - 5
   * - ``u_slice0`` acknowledgment, channel hop
     - 130
     - 2225
     - 17
     - 1
     - 29
     - 38
     - 31
     - 1
     - 0
   * - ``u_slice2`` request
     - 90
     - 1304
     - 14
     - 39
     - 16
     - 34
     - 11
     - 
     - 
   * - ``u_slice2`` result
     - 20
     - 3033
     - 152
     - 2
     - 18
     - 18
     - 45
     - 4
     - 12
   * - ``u_slice2`` acknowledgment
     - 130
     - 7435
     - 57
     - 8
     - 15
     - 38
     - 30
     - 7
     - 1
   * - ``u_slice3`` request, spine hop
     - 90
     - 1064
     - 12
     - 64
     - 11
     - 20
     - 5
     - 0
     - 0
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
     - 1414
     - 71
     - 4
     - 13
     - 31
     - 29
     - 21
     - 3
   * - ``u_slice3`` result, channel hop
     - 20
     - 171
     - 9
     - 1
     - 14
     - 76
     - 9
     - 
     - 
   * - ``u_slice3`` acknowledgment, spine hop
     - 130
     - 8374
     - 64
     - 8
     - 19
     - 29
     - 31
     - 9
     - 4
   * - ``u_slice3`` acknowledgment, channel hop
     - 130
     - 2234
     - 17
     - 2
     - 31
     - 37
     - 28
     - 1
     - 0
   * - configuration broadcast (the four request buses, both hops)
     - 360
     - 7101
     - 20
     - 34
     - 10
     - 48
     - 7
     - 1
     - 0

Per-hop slack
~~~~~~~~~~~~~

Worst slack of each hop in ps, over both modes, from flat timing of both
levels (``build/checks/flat/route/flat_timing.csv``, written 2026-12-24 04:07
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
     - 170.8
     - 29.2
     - 329.1
     - 15.2
   * - header in
     - ``header_ready``
     - spine to port
     - none
     - 201.6
     - 113.8
     - 304.7
     - 28.7
   * - verdict out
     - ``verdict``
     - spine to port
     - none
     - 252.2
     - 84.2
     - 345.1
     - 14.3
   * - acknowledgment out
     - ``ack``
     - spine to port
     - none
     - 183.8
     - 69.5
     - 285.5
     - 10.9
   * - acknowledgment out
     - ``ack_ready``
     - port to spine
     - none
     - 140.9
     - 42.7
     - 262.8
     - 18.6
   * - ``u_slice1`` request
     - ``req``
     - spine to u_slice1
     - none
     - 558.8
     - 91.7
     - 757.8
     - 53.8
   * - ``u_slice1`` request
     - ``req_credit``
     - u_slice1 to spine
     - none
     - 313.5
     - 248.9
     - 619.3
     - 125.7
   * - ``u_slice1`` result
     - ``res``
     - u_slice1 to spine
     - none
     - 200.7
     - 142.1
     - 549.1
     - 77.1
   * - ``u_slice1`` acknowledgment
     - ``ack``
     - u_slice1 to spine
     - none
     - 171.1
     - 148.7
     - 540.7
     - 62.4
   * - ``u_slice1`` acknowledgment
     - ``ack_credit``
     - spine to u_slice1
     - none
     - 482.5
     - 272.1
     - 718.8
     - 134.8
   * - ``u_slice0`` request, spine hop
     - ``req``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 546.4
     - 108.7
     - 747.4
     - 53.8
   * - ``u_slice0`` request, spine hop
     - ``req_credit``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 310.1
     - 252.5
     - 620.3
     - 126.1
   * - ``u_slice0`` request, channel hop
     - ``req``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 458.4
     - 180.2
     - 691.2
     - 88.5
   * - ``u_slice0`` request, channel hop
     - ``req_credit``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 486.2
     - 280.3
     - 702.2
     - 148.6
   * - ``u_slice0`` result, spine hop
     - ``res``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 165.9
     - 167.7
     - 537.3
     - 88.9
   * - ``u_slice0`` result, channel hop
     - ``res``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 403.2
     - 242.0
     - 665.6
     - 136.9
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 178.1
     - 126.2
     - 546.3
     - 72.3
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 598.1
     - 165.1
     - 775.7
     - 83.9
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 302.4
     - 301.4
     - 615.0
     - 166.7
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 387.3
     - 366.1
     - 671.9
     - 175.9
   * - ``u_slice2`` request
     - ``req``
     - spine to u_slice2
     - none
     - 595.9
     - 85.8
     - 771.7
     - 49.8
   * - ``u_slice2`` request
     - ``req_credit``
     - u_slice2 to spine
     - none
     - 319.9
     - 241.9
     - 623.0
     - 122.4
   * - ``u_slice2`` result
     - ``res``
     - u_slice2 to spine
     - none
     - 184.0
     - 134.8
     - 544.0
     - 79.3
   * - ``u_slice2`` acknowledgment
     - ``ack``
     - u_slice2 to spine
     - none
     - 207.7
     - 148.0
     - 562.4
     - 67.7
   * - ``u_slice2`` acknowledgment
     - ``ack_credit``
     - spine to u_slice2
     - none
     - 515.0
     - 244.8
     - 733.1
     - 121.4
   * - ``u_slice3`` request, spine hop
     - ``req``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 544.9
     - 107.0
     - 759.7
     - 55.7
   * - ``u_slice3`` request, spine hop
     - ``req_credit``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 312.6
     - 248.2
     - 621.4
     - 124.3
   * - ``u_slice3`` request, channel hop
     - ``req``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 458.4
     - 180.5
     - 691.0
     - 88.8
   * - ``u_slice3`` request, channel hop
     - ``req_credit``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 486.4
     - 280.4
     - 702.5
     - 148.4
   * - ``u_slice3`` result, spine hop
     - ``res``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 178.8
     - 172.6
     - 543.9
     - 90.5
   * - ``u_slice3`` result, channel hop
     - ``res``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 412.6
     - 242.0
     - 669.5
     - 136.8
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 210.1
     - 129.6
     - 564.0
     - 74.6
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 611.4
     - 152.9
     - 782.4
     - 78.2
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 306.8
     - 301.5
     - 615.0
     - 166.5
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 387.2
     - 366.4
     - 671.6
     - 176.3

.. End of the written tables.

These tables are from the layouts of release 1.1 (commit 33e7322, rebuilt
byte for byte in the record run of 44bd968), extracted by scripts/parasitics.tcl. The
tightest hop for setup is ``ack_ready`` from its port to the spine, at
+144.3 ps, and among the slices' buses the result of ``u_slice1``'s station
into the spine, at +175.2 ps. The tightest hold is the header from its port
into the spine, at +13.7 ps. The longest wire per bit is on the result buses,
150 to 152 um, because each result bit fans out to every entry of its
verdict FIFO in the spine. The whole flat run meets setup by +93.7 ps at SS
and hold by +8.8 ps at FF.
