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
(``build/plaster_rdt/final/plaster_rdt.def``, written 2026-12-25 01:00 UTC). A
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
     - 2777
     - 28
     - 6
     - 35
     - 3
     - 50
     - 0
     - 6
   * - verdict out
     - 33
     - 117
     - 4
     - 26
     - 54
     - 17
     - 3
     - 0
     - 
   * - acknowledgment out
     - 130
     - 519
     - 4
     - 28
     - 46
     - 24
     - 3
     - 
     - 
   * - ``u_slice1`` request
     - 90
     - 1630
     - 18
     - 30
     - 10
     - 50
     - 7
     - 1
     - 2
   * - ``u_slice1`` result
     - 20
     - 2826
     - 141
     - 1
     - 12
     - 12
     - 35
     - 8
     - 32
   * - ``u_slice1`` acknowledgment
     - 130
     - 7133
     - 55
     - 6
     - 14
     - 40
     - 35
     - 4
     - 1
   * - ``u_slice0`` request, spine hop
     - 90
     - 1720
     - 19
     - 43
     - 9
     - 36
     - 9
     - 1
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
     - 1372
     - 69
     - 3
     - 10
     - 39
     - 35
     - 10
     - 4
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
     - 7567
     - 58
     - 5
     - 16
     - 31
     - 40
     - 5
     - 4
   * - ``u_slice0`` acknowledgment, channel hop
     - 130
     - 854
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice2`` request
     - 90
     - 1231
     - 14
     - 37
     - 13
     - 38
     - 11
     - 0
     - 1
   * - ``u_slice2`` result
     - 20
     - 2831
     - 142
     - 1
     - 13
     - 14
     - 37
     - 10
     - 25
   * - ``u_slice2`` acknowledgment
     - 130
     - 7423
     - 57
     - 3
     - 14
     - 46
     - 31
     - 6
     - 0
   * - ``u_slice3`` request, spine hop
     - 90
     - 1482
     - 16
     - 58
     - 13
     - 13
     - 13
     - 2
     - 
   * - ``u_slice3`` request, channel hop
     - 90
     - 588
     - 7
     - 
     - 
     - 100
     - 
     - 
     - 
   * - ``u_slice3`` result, spine hop
     - 20
     - 1250
     - 63
     - 2
     - 14
     - 42
     - 31
     - 11
     - 2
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
     - 8305
     - 64
     - 3
     - 11
     - 31
     - 40
     - 10
     - 6
   * - ``u_slice3`` acknowledgment, channel hop
     - 130
     - 849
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
     - 2
     - 85
     - 1
     - 12
     - 
     - 
   * - ``u_slice1`` scan
     - 8
     - 82
     - 10
     - 3
     - 97
     - 0
     - 0
     - 
     - 
   * - ``u_slice2`` scan
     - 8
     - 82
     - 10
     - 3
     - 97
     - 
     - 
     - 
     - 
   * - ``u_slice3`` scan
     - 8
     - 82
     - 10
     - 3
     - 97
     - 1
     - 0
     - 
     - 
   * - scan, every chain
     - 40
     - 359
     - 9
     - 7
     - 90
     - 1
     - 3
     - 
     - 
   * - configuration broadcast (the four request buses, both hops)
     - 360
     - 7242
     - 20
     - 35
     - 10
     - 45
     - 8
     - 1
     - 1

Per-hop slack
~~~~~~~~~~~~~

Worst slack of each hop in ps, over both modes, from flat timing of both
levels (``build/checks/flat/route/flat_timing.csv``, written 2026-12-25 01:18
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
     - 56.2
     - 27.4
     - 179.2
     - 12.8
   * - header in
     - ``header_ready``
     - spine to port
     - none
     - 77.3
     - 61.3
     - 190.7
     - 17.4
   * - verdict out
     - ``verdict``
     - spine to port
     - none
     - 105.6
     - 51.7
     - 205.8
     - 11.5
   * - acknowledgment out
     - ``ack``
     - spine to port
     - none
     - 47.0
     - 51.4
     - 143.6
     - 18.0
   * - acknowledgment out
     - ``ack_ready``
     - port to spine
     - none
     - 32.4
     - 30.7
     - 124.8
     - 10.7
   * - ``u_slice1`` request
     - ``req``
     - spine to u_slice1
     - none
     - 391.1
     - 101.0
     - 582.1
     - 58.9
   * - ``u_slice1`` request
     - ``req_credit``
     - u_slice1 to spine
     - none
     - 274.5
     - 146.7
     - 506.8
     - 79.4
   * - ``u_slice1`` result
     - ``res``
     - u_slice1 to spine
     - none
     - 124.9
     - 81.1
     - 434.7
     - 55.4
   * - ``u_slice1`` acknowledgment
     - ``ack``
     - u_slice1 to spine
     - none
     - 254.5
     - 86.5
     - 498.2
     - 42.8
   * - ``u_slice1`` acknowledgment
     - ``ack_credit``
     - spine to u_slice1
     - none
     - 404.1
     - 223.1
     - 601.8
     - 95.6
   * - ``u_slice0`` request, spine hop
     - ``req``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 329.2
     - 193.1
     - 566.5
     - 92.0
   * - ``u_slice0`` request, spine hop
     - ``req_credit``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 274.8
     - 145.1
     - 510.4
     - 76.7
   * - ``u_slice0`` request, channel hop
     - ``req``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 175.7
     - 266.1
     - 445.4
     - 136.5
   * - ``u_slice0`` request, channel hop
     - ``req_credit``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 447.8
     - 158.3
     - 603.0
     - 90.3
   * - ``u_slice0`` result, spine hop
     - ``res``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 151.4
     - 119.6
     - 449.4
     - 65.0
   * - ``u_slice0`` result, channel hop
     - ``res``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 338.9
     - 145.4
     - 532.2
     - 81.2
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 195.1
     - 116.7
     - 475.2
     - 55.2
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 402.9
     - 212.0
     - 602.2
     - 94.6
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 279.2
     - 183.5
     - 492.3
     - 108.7
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 306.5
     - 309.6
     - 538.0
     - 150.8
   * - ``u_slice2`` request
     - ``req``
     - spine to u_slice2
     - none
     - 402.7
     - 100.7
     - 587.5
     - 58.7
   * - ``u_slice2`` request
     - ``req_credit``
     - u_slice2 to spine
     - none
     - 287.9
     - 137.1
     - 515.3
     - 73.0
   * - ``u_slice2`` result
     - ``res``
     - u_slice2 to spine
     - none
     - 114.9
     - 76.8
     - 429.5
     - 52.5
   * - ``u_slice2`` acknowledgment
     - ``ack``
     - u_slice2 to spine
     - none
     - 218.9
     - 85.0
     - 479.5
     - 40.4
   * - ``u_slice2`` acknowledgment
     - ``ack_credit``
     - spine to u_slice2
     - none
     - 411.4
     - 217.2
     - 604.8
     - 93.4
   * - ``u_slice3`` request, spine hop
     - ``req``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 329.0
     - 193.5
     - 566.5
     - 91.9
   * - ``u_slice3`` request, spine hop
     - ``req_credit``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 290.7
     - 135.4
     - 519.0
     - 71.8
   * - ``u_slice3`` request, channel hop
     - ``req``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 175.0
     - 267.3
     - 444.9
     - 137.5
   * - ``u_slice3`` request, channel hop
     - ``req_credit``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 448.9
     - 157.6
     - 603.9
     - 89.9
   * - ``u_slice3`` result, spine hop
     - ``res``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 194.3
     - 115.4
     - 472.1
     - 62.9
   * - ``u_slice3`` result, channel hop
     - ``res``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 340.0
     - 144.8
     - 533.1
     - 80.7
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 152.2
     - 117.0
     - 449.9
     - 55.1
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 409.0
     - 206.4
     - 605.9
     - 91.8
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 280.4
     - 182.9
     - 493.2
     - 108.2
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 305.8
     - 310.8
     - 537.5
     - 151.8
   * - ``u_slice0`` scan
     - ``scan``
     - port to u_slice0
     - none
     - 48.7
     - 97.1
     - 194.5
     - 41.9
   * - ``u_slice0`` scan
     - ``scan``
     - u_slice0 to port
     - none
     - 59.2
     - 86.2
     - 166.9
     - 41.5
   * - ``u_slice1`` scan
     - ``scan``
     - port to u_slice1
     - none
     - 51.6
     - 95.0
     - 191.8
     - 46.0
   * - ``u_slice1`` scan
     - ``scan``
     - u_slice1 to port
     - none
     - 57.1
     - 88.9
     - 170.9
     - 38.6
   * - ``u_slice2`` scan
     - ``scan``
     - port to u_slice2
     - none
     - 49.6
     - 97.2
     - 190.5
     - 47.4
   * - ``u_slice2`` scan
     - ``scan``
     - u_slice2 to port
     - none
     - 59.5
     - 86.9
     - 172.6
     - 37.3
   * - ``u_slice3`` scan
     - ``scan``
     - port to u_slice3
     - none
     - 45.8
     - 100.3
     - 192.6
     - 44.1
   * - ``u_slice3`` scan
     - ``scan``
     - u_slice3 to port
     - none
     - 87.1
     - 107.8
     - 184.4
     - 54.8
   * - scan, every chain
     - ``scan``
     - port to chains
     - none
     - 45.8
     - 37.9
     - 190.5
     - 19.3
   * - scan, every chain
     - ``scan``
     - chains to port
     - none
     - 57.1
     - 42.9
     - 166.9
     - 7.9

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
