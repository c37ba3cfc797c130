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
(``build/plaster_rdt/final/plaster_rdt.def``, written 2026-12-25 01:55 UTC). A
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
     - 2607
     - 27
     - 7
     - 37
     - 4
     - 48
     - 0
     - 4
   * - verdict out
     - 33
     - 186
     - 6
     - 31
     - 52
     - 10
     - 6
     - 
     - 
   * - acknowledgment out
     - 130
     - 937
     - 7
     - 25
     - 46
     - 20
     - 7
     - 1
     - 1
   * - ``u_slice1`` request
     - 90
     - 2029
     - 23
     - 22
     - 14
     - 58
     - 4
     - 0
     - 1
   * - ``u_slice1`` result
     - 20
     - 2879
     - 144
     - 1
     - 12
     - 12
     - 43
     - 6
     - 25
   * - ``u_slice1`` acknowledgment
     - 130
     - 7287
     - 56
     - 5
     - 14
     - 43
     - 35
     - 3
     - 1
   * - ``u_slice0`` request, spine hop
     - 90
     - 1549
     - 17
     - 42
     - 8
     - 45
     - 4
     - 1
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
     - 1172
     - 59
     - 4
     - 12
     - 36
     - 29
     - 11
     - 8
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
     - 7168
     - 55
     - 4
     - 12
     - 32
     - 43
     - 6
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
     - 1267
     - 14
     - 38
     - 15
     - 35
     - 6
     - 1
     - 6
   * - ``u_slice2`` result
     - 20
     - 2962
     - 148
     - 1
     - 16
     - 15
     - 39
     - 7
     - 22
   * - ``u_slice2`` acknowledgment
     - 130
     - 7217
     - 56
     - 3
     - 15
     - 45
     - 33
     - 5
     - 0
   * - ``u_slice3`` request, spine hop
     - 90
     - 1157
     - 13
     - 61
     - 15
     - 19
     - 6
     - 0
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
     - 1360
     - 68
     - 2
     - 14
     - 29
     - 31
     - 21
     - 3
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
     - 8370
     - 64
     - 2
     - 11
     - 30
     - 39
     - 11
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
     - 97
     - 1
     - 0
     - 
     - 
   * - ``u_slice1`` scan
     - 8
     - 82
     - 10
     - 3
     - 96
     - 0
     - 0
     - 
     - 
   * - ``u_slice2`` scan
     - 8
     - 82
     - 10
     - 4
     - 96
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
     - 366
     - 9
     - 9
     - 91
     - 0
     - 0
     - 
     - 
   * - configuration broadcast (the four request buses, both hops)
     - 360
     - 7181
     - 20
     - 32
     - 11
     - 52
     - 4
     - 1
     - 1

Per-hop slack
~~~~~~~~~~~~~

Worst slack of each hop in ps, over both modes, from flat timing of both
levels (``build/checks/flat/route/flat_timing.csv``, written 2026-12-25 01:57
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
     - 13.2
     - 45.8
     - 159.5
     - 24.1
   * - header in
     - ``header_ready``
     - spine to port
     - none
     - 80.6
     - 59.8
     - 192.3
     - 16.5
   * - verdict out
     - ``verdict``
     - spine to port
     - none
     - 92.7
     - 49.0
     - 199.0
     - 10.6
   * - acknowledgment out
     - ``ack``
     - spine to port
     - none
     - 29.7
     - 42.9
     - 141.9
     - 10.8
   * - acknowledgment out
     - ``ack_ready``
     - port to spine
     - none
     - 11.8
     - 44.0
     - 112.5
     - 22.5
   * - ``u_slice1`` request
     - ``req``
     - spine to u_slice1
     - none
     - 420.4
     - 85.0
     - 605.3
     - 34.2
   * - ``u_slice1`` request
     - ``req_credit``
     - u_slice1 to spine
     - none
     - 273.8
     - 147.1
     - 503.2
     - 81.5
   * - ``u_slice1`` result
     - ``res``
     - u_slice1 to spine
     - none
     - 195.0
     - 101.0
     - 457.3
     - 69.3
   * - ``u_slice1`` acknowledgment
     - ``ack``
     - u_slice1 to spine
     - none
     - 275.5
     - 82.7
     - 508.2
     - 41.6
   * - ``u_slice1`` acknowledgment
     - ``ack_credit``
     - spine to u_slice1
     - none
     - 464.4
     - 165.2
     - 634.9
     - 63.0
   * - ``u_slice0`` request, spine hop
     - ``req``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 422.7
     - 134.9
     - 615.4
     - 57.8
   * - ``u_slice0`` request, spine hop
     - ``req_credit``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 311.1
     - 115.0
     - 527.8
     - 62.2
   * - ``u_slice0`` request, channel hop
     - ``req``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 205.5
     - 240.5
     - 461.9
     - 112.7
   * - ``u_slice0`` request, channel hop
     - ``req_credit``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 444.7
     - 155.1
     - 602.4
     - 87.4
   * - ``u_slice0`` result, spine hop
     - ``res``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 236.1
     - 106.4
     - 486.2
     - 60.9
   * - ``u_slice0`` result, channel hop
     - ``res``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 358.5
     - 144.9
     - 543.0
     - 80.0
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 237.3
     - 93.0
     - 493.9
     - 46.2
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 484.7
     - 141.9
     - 646.0
     - 54.1
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 305.8
     - 152.4
     - 507.6
     - 97.5
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 342.6
     - 272.7
     - 555.1
     - 132.7
   * - ``u_slice2`` request
     - ``req``
     - spine to u_slice2
     - none
     - 451.3
     - 81.5
     - 612.9
     - 31.6
   * - ``u_slice2`` request
     - ``req_credit``
     - u_slice2 to spine
     - none
     - 282.9
     - 144.0
     - 509.5
     - 79.7
   * - ``u_slice2`` result
     - ``res``
     - u_slice2 to spine
     - none
     - 210.9
     - 102.9
     - 460.4
     - 67.5
   * - ``u_slice2`` acknowledgment
     - ``ack``
     - u_slice2 to spine
     - none
     - 218.7
     - 79.2
     - 478.3
     - 42.0
   * - ``u_slice2`` acknowledgment
     - ``ack_credit``
     - spine to u_slice2
     - none
     - 434.8
     - 192.2
     - 620.6
     - 75.8
   * - ``u_slice3`` request, spine hop
     - ``req``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 423.2
     - 130.7
     - 616.0
     - 55.7
   * - ``u_slice3`` request, spine hop
     - ``req_credit``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 306.6
     - 117.1
     - 525.2
     - 63.4
   * - ``u_slice3`` request, channel hop
     - ``req``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 206.2
     - 239.7
     - 463.1
     - 111.5
   * - ``u_slice3`` request, channel hop
     - ``req_credit``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 443.8
     - 155.9
     - 601.1
     - 88.6
   * - ``u_slice3`` result, spine hop
     - ``res``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 259.5
     - 108.2
     - 497.0
     - 61.8
   * - ``u_slice3`` result, channel hop
     - ``res``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 357.6
     - 145.7
     - 541.8
     - 81.2
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 120.5
     - 100.3
     - 431.0
     - 48.7
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 445.4
     - 177.0
     - 627.6
     - 71.0
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 305.0
     - 153.2
     - 506.3
     - 98.7
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 343.3
     - 272.0
     - 556.3
     - 131.5
   * - ``u_slice0`` scan
     - ``scan``
     - port to u_slice0
     - none
     - 48.4
     - 86.3
     - 195.0
     - 38.2
   * - ``u_slice0`` scan
     - ``scan``
     - u_slice0 to port
     - none
     - 112.8
     - 84.5
     - 181.1
     - 27.7
   * - ``u_slice1`` scan
     - ``scan``
     - port to u_slice1
     - none
     - 50.4
     - 85.6
     - 192.4
     - 42.1
   * - ``u_slice1`` scan
     - ``scan``
     - u_slice1 to port
     - none
     - 79.4
     - 65.4
     - 182.3
     - 27.5
   * - ``u_slice2`` scan
     - ``scan``
     - port to u_slice2
     - none
     - 49.2
     - 86.8
     - 191.7
     - 42.9
   * - ``u_slice2`` scan
     - ``scan``
     - u_slice2 to port
     - none
     - 80.7
     - 64.2
     - 183.3
     - 26.7
   * - ``u_slice3`` scan
     - ``scan``
     - port to u_slice3
     - none
     - 48.0
     - 86.6
     - 195.3
     - 37.7
   * - ``u_slice3`` scan
     - ``scan``
     - u_slice3 to port
     - none
     - 84.5
     - 55.5
     - 198.0
     - 45.6
   * - scan, every chain
     - ``scan``
     - port to chains
     - none
     - 48.0
     - 53.0
     - 191.7
     - 29.4
   * - scan, every chain
     - ``scan``
     - chains to port
     - none
     - 79.4
     - 55.5
     - 181.1
     - 15.6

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
