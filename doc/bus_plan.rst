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
(``build/plaster_rdt/final/plaster_rdt.def``, written 2026-12-25 00:02 UTC). A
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
     - 3171
     - 32
     - 9
     - 29
     - 6
     - 43
     - 1
     - 12
   * - verdict out
     - 33
     - 145
     - 4
     - 28
     - 42
     - 15
     - 15
     - 
     - 
   * - acknowledgment out
     - 130
     - 474
     - 4
     - 25
     - 50
     - 21
     - 5
     - 
     - 
   * - ``u_slice1`` request
     - 90
     - 1631
     - 18
     - 36
     - 9
     - 46
     - 5
     - 0
     - 4
   * - ``u_slice1`` result
     - 20
     - 2823
     - 141
     - 2
     - 12
     - 13
     - 47
     - 6
     - 21
   * - ``u_slice1`` acknowledgment
     - 130
     - 7939
     - 61
     - 8
     - 17
     - 39
     - 31
     - 4
     - 1
   * - ``u_slice0`` request, spine hop
     - 90
     - 1527
     - 17
     - 45
     - 8
     - 41
     - 5
     - 2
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
     - 1407
     - 70
     - 4
     - 14
     - 42
     - 31
     - 6
     - 4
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
     - 8283
     - 64
     - 7
     - 17
     - 29
     - 38
     - 6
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
     - 1524
     - 17
     - 38
     - 11
     - 41
     - 9
     - 1
     - 0
   * - ``u_slice2`` result
     - 20
     - 2877
     - 144
     - 1
     - 11
     - 16
     - 41
     - 8
     - 24
   * - ``u_slice2`` acknowledgment
     - 130
     - 7948
     - 61
     - 8
     - 18
     - 44
     - 26
     - 3
     - 0
   * - ``u_slice3`` request, spine hop
     - 90
     - 1423
     - 16
     - 56
     - 14
     - 22
     - 6
     - 2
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
     - 1370
     - 69
     - 5
     - 23
     - 40
     - 21
     - 11
     - 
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
     - 9078
     - 70
     - 5
     - 14
     - 30
     - 38
     - 10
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
   * - ``u_slice0`` scan
     - 8
     - 88
     - 11
     - 7
     - 91
     - 2
     - 0
     - 
     - 
   * - ``u_slice1`` scan
     - 8
     - 89
     - 11
     - 8
     - 81
     - 1
     - 10
     - 
     - 
   * - ``u_slice2`` scan
     - 8
     - 89
     - 11
     - 7
     - 82
     - 0
     - 11
     - 
     - 
   * - ``u_slice3`` scan
     - 8
     - 89
     - 11
     - 8
     - 91
     - 1
     - 0
     - 
     - 
   * - scan, every chain
     - 40
     - 393
     - 10
     - 10
     - 82
     - 2
     - 5
     - 
     - 
   * - configuration broadcast (the four request buses, both hops)
     - 360
     - 7289
     - 20
     - 36
     - 9
     - 48
     - 5
     - 1
     - 1

Per-hop slack
~~~~~~~~~~~~~

Worst slack of each hop in ps, over both modes, from flat timing of both
levels (``build/checks/flat/route/flat_timing.csv``, written 2026-12-25 00:08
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
     - 43.6
     - 30.9
     - 177.7
     - 11.6
   * - header in
     - ``header_ready``
     - spine to port
     - none
     - 46.5
     - 82.5
     - 172.1
     - 32.7
   * - verdict out
     - ``verdict``
     - spine to port
     - none
     - 92.5
     - 43.5
     - 199.1
     - 13.0
   * - acknowledgment out
     - ``ack``
     - spine to port
     - none
     - 37.8
     - 32.9
     - 142.4
     - 11.2
   * - acknowledgment out
     - ``ack_ready``
     - port to spine
     - none
     - 9.3
     - 48.2
     - 114.1
     - 23.9
   * - ``u_slice1`` request
     - ``req``
     - spine to u_slice1
     - none
     - 393.4
     - 111.1
     - 595.8
     - 54.9
   * - ``u_slice1`` request
     - ``req_credit``
     - u_slice1 to spine
     - none
     - 300.0
     - 119.6
     - 520.8
     - 64.1
   * - ``u_slice1`` result
     - ``res``
     - u_slice1 to spine
     - none
     - 183.3
     - 54.3
     - 454.2
     - 38.8
   * - ``u_slice1`` acknowledgment
     - ``ack``
     - u_slice1 to spine
     - none
     - 216.9
     - 58.9
     - 488.1
     - 30.6
   * - ``u_slice1`` acknowledgment
     - ``ack_credit``
     - spine to u_slice1
     - none
     - 377.2
     - 236.5
     - 580.1
     - 110.2
   * - ``u_slice0`` request, spine hop
     - ``req``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 464.6
     - 115.1
     - 632.8
     - 44.8
   * - ``u_slice0`` request, spine hop
     - ``req_credit``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 300.5
     - 116.5
     - 529.4
     - 55.7
   * - ``u_slice0`` request, channel hop
     - ``req``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 234.1
     - 225.2
     - 463.8
     - 121.4
   * - ``u_slice0`` request, channel hop
     - ``req_credit``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 389.4
     - 208.6
     - 566.9
     - 124.7
   * - ``u_slice0`` result, spine hop
     - ``res``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 156.3
     - 67.1
     - 456.4
     - 32.6
   * - ``u_slice0`` result, channel hop
     - ``res``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 316.0
     - 202.1
     - 522.5
     - 122.5
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 260.4
     - 68.2
     - 510.1
     - 30.0
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 460.8
     - 156.8
     - 627.1
     - 64.9
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 210.9
     - 211.6
     - 496.1
     - 133.6
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 284.4
     - 316.1
     - 518.7
     - 161.5
   * - ``u_slice2`` request
     - ``req``
     - spine to u_slice2
     - none
     - 386.8
     - 112.4
     - 594.3
     - 54.6
   * - ``u_slice2`` request
     - ``req_credit``
     - u_slice2 to spine
     - none
     - 294.3
     - 120.7
     - 518.9
     - 64.4
   * - ``u_slice2`` result
     - ``res``
     - u_slice2 to spine
     - none
     - 148.9
     - 54.2
     - 433.4
     - 41.0
   * - ``u_slice2`` acknowledgment
     - ``ack``
     - u_slice2 to spine
     - none
     - 195.2
     - 58.7
     - 476.5
     - 29.4
   * - ``u_slice2`` acknowledgment
     - ``ack_credit``
     - spine to u_slice2
     - none
     - 359.3
     - 249.7
     - 574.7
     - 114.8
   * - ``u_slice3`` request, spine hop
     - ``req``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 458.1
     - 111.2
     - 627.2
     - 43.8
   * - ``u_slice3`` request, spine hop
     - ``req_credit``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 308.0
     - 112.8
     - 533.7
     - 54.0
   * - ``u_slice3`` request, channel hop
     - ``req``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 234.1
     - 225.6
     - 463.9
     - 121.7
   * - ``u_slice3`` request, channel hop
     - ``req_credit``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 389.6
     - 208.8
     - 567.1
     - 124.8
   * - ``u_slice3`` result, spine hop
     - ``res``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 131.1
     - 73.2
     - 436.8
     - 37.8
   * - ``u_slice3`` result, channel hop
     - ``res``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 316.3
     - 202.3
     - 522.7
     - 122.6
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 192.8
     - 61.4
     - 476.1
     - 30.1
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 468.3
     - 149.9
     - 630.2
     - 62.6
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 211.1
     - 211.7
     - 496.3
     - 133.8
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 284.4
     - 316.5
     - 518.7
     - 161.8
   * - ``u_slice0`` scan
     - ``scan``
     - port to u_slice0
     - none
     - 99.4
     - 61.0
     - 216.8
     - 26.5
   * - ``u_slice0`` scan
     - ``scan``
     - u_slice0 to port
     - none
     - 5.1
     - 118.0
     - 140.6
     - 60.9
   * - ``u_slice1`` scan
     - ``scan``
     - port to u_slice1
     - none
     - 113.4
     - 49.6
     - 221.8
     - 23.7
   * - ``u_slice1`` scan
     - ``scan``
     - u_slice1 to port
     - none
     - 2.6
     - 121.5
     - 160.9
     - 75.0
   * - ``u_slice2`` scan
     - ``scan``
     - port to u_slice2
     - none
     - 111.4
     - 51.7
     - 220.5
     - 25.1
   * - ``u_slice2`` scan
     - ``scan``
     - u_slice2 to port
     - none
     - 16.1
     - 120.9
     - 152.5
     - 59.5
   * - ``u_slice3`` scan
     - ``scan``
     - port to u_slice3
     - none
     - 82.7
     - 67.3
     - 211.3
     - 30.4
   * - ``u_slice3`` scan
     - ``scan``
     - u_slice3 to port
     - none
     - 35.6
     - 144.8
     - 142.3
     - 61.6
   * - scan, every chain
     - ``scan``
     - port to chains
     - none
     - 82.7
     - 43.0
     - 211.3
     - 19.2
   * - scan, every chain
     - ``scan``
     - chains to port
     - none
     - 2.6
     - 36.2
     - 140.6
     - 9.0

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
