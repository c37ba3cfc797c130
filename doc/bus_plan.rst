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
(``build/plaster_rdt/final/plaster_rdt.def``, written 2026-12-26 04:09 UTC). A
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
     - 2968
     - 30
     - 7
     - 30
     - 4
     - 55
     - 0
     - 3
   * - verdict out
     - 33
     - 196
     - 6
     - 30
     - 53
     - 13
     - 4
     - 
     - 
   * - acknowledgment out
     - 130
     - 685
     - 5
     - 26
     - 36
     - 23
     - 7
     - 0
     - 8
   * - ``u_slice1`` request
     - 90
     - 1743
     - 19
     - 25
     - 11
     - 54
     - 7
     - 1
     - 2
   * - ``u_slice1`` result
     - 20
     - 2813
     - 141
     - 1
     - 15
     - 14
     - 42
     - 6
     - 22
   * - ``u_slice1`` acknowledgment
     - 130
     - 7218
     - 56
     - 6
     - 13
     - 41
     - 36
     - 4
     - 1
   * - ``u_slice0`` request, spine hop
     - 90
     - 1619
     - 18
     - 66
     - 9
     - 19
     - 3
     - 2
     - 
   * - ``u_slice0`` request, channel hop
     - 90
     - 590
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice0`` result, spine hop
     - 20
     - 1327
     - 66
     - 3
     - 11
     - 40
     - 31
     - 8
     - 7
   * - ``u_slice0`` result, channel hop
     - 20
     - 131
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice0`` acknowledgment, spine hop
     - 130
     - 7766
     - 60
     - 4
     - 16
     - 31
     - 38
     - 5
     - 6
   * - ``u_slice0`` acknowledgment, channel hop
     - 130
     - 852
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice2`` request
     - 90
     - 1478
     - 16
     - 32
     - 15
     - 46
     - 6
     - 0
     - 0
   * - ``u_slice2`` result
     - 20
     - 2910
     - 146
     - 1
     - 10
     - 17
     - 38
     - 6
     - 27
   * - ``u_slice2`` acknowledgment
     - 130
     - 7637
     - 59
     - 6
     - 16
     - 43
     - 30
     - 4
     - 1
   * - ``u_slice3`` request, spine hop
     - 90
     - 1423
     - 16
     - 60
     - 9
     - 14
     - 7
     - 9
     - 
   * - ``u_slice3`` request, channel hop
     - 90
     - 589
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice3`` result, spine hop
     - 20
     - 1234
     - 62
     - 3
     - 13
     - 38
     - 30
     - 15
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
     - 8487
     - 65
     - 4
     - 15
     - 31
     - 36
     - 8
     - 5
   * - ``u_slice3`` acknowledgment, channel hop
     - 130
     - 851
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice0`` scan
     - 8
     - 82
     - 10
     - 4
     - 96
     - 
     - 
     - 
     - 
   * - ``u_slice1`` scan
     - 8
     - 82
     - 10
     - 3
     - 85
     - 1
     - 10
     - 
     - 
   * - ``u_slice2`` scan
     - 8
     - 82
     - 10
     - 4
     - 84
     - 0
     - 11
     - 
     - 
   * - ``u_slice3`` scan
     - 8
     - 82
     - 10
     - 4
     - 96
     - 
     - 
     - 
     - 
   * - scan, every chain
     - 40
     - 507
     - 13
     - 7
     - 72
     - 18
     - 4
     - 
     - 
   * - configuration broadcast (the four request buses, both hops)
     - 360
     - 7442
     - 21
     - 38
     - 9
     - 44
     - 5
     - 3
     - 1

Per-hop slack
~~~~~~~~~~~~~

Worst slack of each hop in ps, over both modes, from flat timing of both
levels (``build/checks/flat/route/flat_timing.csv``, written 2026-12-26 05:26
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
     - 46.2
     - 43.4
     - 178.3
     - 15.9
   * - header in
     - ``header_ready``
     - spine to port
     - none
     - 109.8
     - 96.2
     - 203.2
     - 42.6
   * - verdict out
     - ``verdict``
     - spine to port
     - none
     - 135.1
     - 68.6
     - 217.5
     - 29.2
   * - acknowledgment out
     - ``ack``
     - spine to port
     - none
     - 50.7
     - 83.4
     - 140.3
     - 39.1
   * - acknowledgment out
     - ``ack_ready``
     - port to spine
     - none
     - 6.1
     - 25.8
     - 113.8
     - 7.6
   * - ``u_slice1`` request
     - ``req``
     - spine to u_slice1
     - none
     - 445.8
     - 73.4
     - 627.8
     - 35.4
   * - ``u_slice1`` request
     - ``req_credit``
     - u_slice1 to spine
     - none
     - 245.4
     - 158.6
     - 480.4
     - 93.4
   * - ``u_slice1`` result
     - ``res``
     - u_slice1 to spine
     - none
     - 123.8
     - 86.9
     - 417.4
     - 63.8
   * - ``u_slice1`` acknowledgment
     - ``ack``
     - u_slice1 to spine
     - none
     - 177.9
     - 99.3
     - 453.1
     - 56.5
   * - ``u_slice1`` acknowledgment
     - ``ack_credit``
     - spine to u_slice1
     - none
     - 431.4
     - 176.2
     - 621.6
     - 64.1
   * - ``u_slice0`` request, spine hop
     - ``req``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 468.7
     - 105.0
     - 631.7
     - 42.7
   * - ``u_slice0`` request, spine hop
     - ``req_credit``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 241.7
     - 149.9
     - 500.9
     - 70.9
   * - ``u_slice0`` request, channel hop
     - ``req``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 250.8
     - 245.8
     - 484.1
     - 127.5
   * - ``u_slice0`` request, channel hop
     - ``req_credit``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 366.1
     - 217.2
     - 546.1
     - 133.3
   * - ``u_slice0`` result, spine hop
     - ``res``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 144.9
     - 146.5
     - 450.2
     - 76.8
   * - ``u_slice0`` result, channel hop
     - ``res``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 349.9
     - 127.2
     - 531.1
     - 96.2
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 142.9
     - 103.3
     - 453.9
     - 58.4
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 445.6
     - 150.9
     - 629.1
     - 58.2
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 282.3
     - 149.8
     - 490.2
     - 83.8
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 296.8
     - 297.9
     - 532.5
     - 142.0
   * - ``u_slice2`` request
     - ``req``
     - spine to u_slice2
     - none
     - 446.9
     - 78.9
     - 616.8
     - 42.0
   * - ``u_slice2`` request
     - ``req_credit``
     - u_slice2 to spine
     - none
     - 279.7
     - 126.5
     - 498.4
     - 75.5
   * - ``u_slice2`` result
     - ``res``
     - u_slice2 to spine
     - none
     - 193.8
     - 59.7
     - 457.9
     - 46.6
   * - ``u_slice2`` acknowledgment
     - ``ack``
     - u_slice2 to spine
     - none
     - 182.9
     - 82.6
     - 454.1
     - 49.0
   * - ``u_slice2`` acknowledgment
     - ``ack_credit``
     - spine to u_slice2
     - none
     - 437.8
     - 175.6
     - 620.6
     - 68.7
   * - ``u_slice3`` request, spine hop
     - ``req``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 441.1
     - 131.2
     - 618.1
     - 59.4
   * - ``u_slice3`` request, spine hop
     - ``req_credit``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 280.6
     - 128.9
     - 525.2
     - 56.9
   * - ``u_slice3`` request, channel hop
     - ``req``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 276.7
     - 223.3
     - 499.3
     - 114.5
   * - ``u_slice3`` request, channel hop
     - ``req_credit``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 343.5
     - 243.2
     - 533.1
     - 148.4
   * - ``u_slice3`` result, spine hop
     - ``res``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 119.3
     - 113.2
     - 439.3
     - 52.2
   * - ``u_slice3`` result, channel hop
     - ``res``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 327.4
     - 153.2
     - 518.1
     - 111.4
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 139.9
     - 82.3
     - 452.4
     - 44.8
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 391.3
     - 204.2
     - 600.8
     - 87.2
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 259.7
     - 175.8
     - 477.2
     - 98.9
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 322.8
     - 275.3
     - 547.6
     - 129.0
   * - ``u_slice0`` scan
     - ``scan``
     - port to u_slice0
     - none
     - 46.6
     - 94.0
     - 192.6
     - 42.5
   * - ``u_slice0`` scan
     - ``scan``
     - u_slice0 to port
     - none
     - 63.6
     - 67.2
     - 173.9
     - 33.7
   * - ``u_slice1`` scan
     - ``scan``
     - port to u_slice1
     - none
     - 52.6
     - 81.0
     - 193.3
     - 39.8
   * - ``u_slice1`` scan
     - ``scan``
     - u_slice1 to port
     - none
     - 54.4
     - 78.7
     - 172.3
     - 36.3
   * - ``u_slice2`` scan
     - ``scan``
     - port to u_slice2
     - none
     - 48.5
     - 93.1
     - 188.8
     - 47.8
   * - ``u_slice2`` scan
     - ``scan``
     - u_slice2 to port
     - none
     - 62.5
     - 69.1
     - 179.1
     - 29.9
   * - ``u_slice3`` scan
     - ``scan``
     - port to u_slice3
     - none
     - 43.8
     - 97.2
     - 190.4
     - 45.0
   * - ``u_slice3`` scan
     - ``scan``
     - u_slice3 to port
     - none
     - 66.8
     - 64.3
     - 176.4
     - 31.5
   * - scan, every chain
     - ``scan``
     - port to chains
     - none
     - 43.8
     - 36.6
     - 188.8
     - 16.3
   * - scan, every chain
     - ``scan``
     - chains to port
     - none
     - 54.4
     - 64.3
     - 172.3
     - 29.9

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
