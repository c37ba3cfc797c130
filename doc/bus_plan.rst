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
(``build/plaster_rdt/final/plaster_rdt.def``, written 2026-12-23 15:00 UTC). A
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
     - 2926
     - 30
     - 7
     - 33
     - 5
     - 49
     - 1
     - 5
   * - verdict out
     - 33
     - 1178
     - 36
     - 4
     - 14
     - 4
     - 34
     - 1
     - 45
   * - acknowledgment out
     - 130
     - 2282
     - 18
     - 11
     - 29
     - 10
     - 48
     - 1
     - 1
   * - ``u_slice1`` request
     - 90
     - 1888
     - 21
     - 26
     - 11
     - 52
     - 10
     - 1
     - 0
   * - ``u_slice1`` result
     - 20
     - 2836
     - 142
     - 2
     - 15
     - 15
     - 48
     - 4
     - 16
   * - ``u_slice1`` acknowledgment
     - 130
     - 7260
     - 56
     - 7
     - 12
     - 40
     - 35
     - 5
     - 2
   * - ``u_slice0`` request, spine hop
     - 90
     - 1476
     - 16
     - 48
     - 10
     - 37
     - 4
     - 1
     - 0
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
     - 1217
     - 61
     - 5
     - 14
     - 34
     - 33
     - 9
     - 5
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
     - 7489
     - 58
     - 3
     - 14
     - 31
     - 43
     - 5
     - 3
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
     - 1307
     - 15
     - 41
     - 15
     - 34
     - 7
     - 0
     - 2
   * - ``u_slice2`` result
     - 20
     - 3020
     - 151
     - 2
     - 16
     - 18
     - 41
     - 5
     - 18
   * - ``u_slice2`` acknowledgment
     - 130
     - 7218
     - 56
     - 6
     - 17
     - 44
     - 29
     - 3
     - 0
   * - ``u_slice3`` request, spine hop
     - 90
     - 1083
     - 12
     - 68
     - 11
     - 14
     - 5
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
     - 1486
     - 74
     - 3
     - 15
     - 35
     - 29
     - 14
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
     - 8632
     - 66
     - 3
     - 12
     - 31
     - 40
     - 10
     - 5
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
     - 6938
     - 19
     - 36
     - 9
     - 47
     - 6
     - 1
     - 1

Per-hop slack
~~~~~~~~~~~~~

Worst slack of each hop in ps, over both modes, from flat timing of both
levels (``build/checks/flat/route/flat_timing.csv``, written 2026-12-23 17:09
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
     - 168.6
     - 23.5
     - 317.1
     - 11.3
   * - header in
     - ``header_ready``
     - spine to port
     - none
     - 185.0
     - 89.5
     - 325.9
     - 42.0
   * - verdict out
     - ``verdict``
     - spine to port
     - none
     - 233.4
     - 61.1
     - 353.2
     - 20.4
   * - acknowledgment out
     - ``ack``
     - spine to port
     - none
     - 181.6
     - 36.3
     - 296.2
     - 11.7
   * - acknowledgment out
     - ``ack_ready``
     - port to spine
     - none
     - 158.8
     - 42.7
     - 282.3
     - 20.8
   * - ``u_slice1`` request
     - ``req``
     - spine to u_slice1
     - none
     - 594.5
     - 85.8
     - 779.0
     - 40.0
   * - ``u_slice1`` request
     - ``req_credit``
     - u_slice1 to spine
     - none
     - 365.7
     - 201.0
     - 648.7
     - 97.0
   * - ``u_slice1`` result
     - ``res``
     - u_slice1 to spine
     - none
     - 249.1
     - 73.7
     - 576.2
     - 37.7
   * - ``u_slice1`` acknowledgment
     - ``ack``
     - u_slice1 to spine
     - none
     - 355.2
     - 64.8
     - 641.3
     - 28.4
   * - ``u_slice1`` acknowledgment
     - ``ack_credit``
     - spine to u_slice1
     - none
     - 590.3
     - 180.6
     - 767.3
     - 88.2
   * - ``u_slice0`` request, spine hop
     - ``req``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 560.5
     - 82.0
     - 752.7
     - 36.3
   * - ``u_slice0`` request, spine hop
     - ``req_credit``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 371.4
     - 195.1
     - 647.7
     - 98.4
   * - ``u_slice0`` request, channel hop
     - ``req``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 490.3
     - 168.7
     - 708.2
     - 82.9
   * - ``u_slice0`` request, channel hop
     - ``req_credit``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 585.8
     - 180.8
     - 769.7
     - 89.3
   * - ``u_slice0`` result, spine hop
     - ``res``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 218.4
     - 74.3
     - 572.1
     - 36.2
   * - ``u_slice0`` result, channel hop
     - ``res``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 560.7
     - 72.9
     - 750.6
     - 36.2
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 330.2
     - 69.4
     - 629.1
     - 31.0
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 563.0
     - 207.2
     - 759.8
     - 97.3
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 523.7
     - 81.1
     - 730.0
     - 43.2
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 512.1
     - 256.2
     - 728.5
     - 123.7
   * - ``u_slice2`` request
     - ``req``
     - spine to u_slice2
     - none
     - 620.5
     - 81.2
     - 786.7
     - 38.1
   * - ``u_slice2`` request
     - ``req_credit``
     - u_slice2 to spine
     - none
     - 366.8
     - 202.8
     - 649.1
     - 97.6
   * - ``u_slice2`` result
     - ``res``
     - u_slice2 to spine
     - none
     - 201.2
     - 75.6
     - 557.0
     - 39.3
   * - ``u_slice2`` acknowledgment
     - ``ack``
     - u_slice2 to spine
     - none
     - 300.3
     - 70.8
     - 617.2
     - 32.0
   * - ``u_slice2`` acknowledgment
     - ``ack_credit``
     - spine to u_slice2
     - none
     - 600.6
     - 171.1
     - 776.2
     - 82.3
   * - ``u_slice3`` request, spine hop
     - ``req``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 567.2
     - 78.5
     - 756.3
     - 33.8
   * - ``u_slice3`` request, spine hop
     - ``req_credit``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 372.6
     - 197.7
     - 648.2
     - 100.3
   * - ``u_slice3`` request, channel hop
     - ``req``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 484.9
     - 174.2
     - 705.4
     - 85.9
   * - ``u_slice3`` request, channel hop
     - ``req_credit``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 591.2
     - 175.5
     - 772.7
     - 86.5
   * - ``u_slice3`` result, spine hop
     - ``res``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 285.9
     - 80.9
     - 604.9
     - 39.6
   * - ``u_slice3`` result, channel hop
     - ``res``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 566.2
     - 67.6
     - 753.6
     - 33.4
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 255.2
     - 78.5
     - 592.9
     - 35.6
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 593.3
     - 178.6
     - 775.5
     - 83.6
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 529.2
     - 75.8
     - 733.0
     - 40.4
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 506.7
     - 261.8
     - 725.6
     - 126.7

.. End of the written tables.

These tables are from the layouts of the closing runs (commit 90cb570, whose
clean rebuild gave the same bytes as the build measured here), with the
parasitics of those sign-off runs. The tightest hop for setup is
``ack_ready`` from its port into the spine, at +158.8 ps, and among the
slices' buses the result of ``u_slice2`` into the spine, at +201.2 ps. The
tightest hold is the header into the spine, at +11.3 ps. The longest wire per bit is on the
result buses, about 140 to 150 um, because each result bit fans out to every
entry of its verdict FIFO in the spine. The whole flat run meets setup by
+70.6 ps at SS and hold by +10.5 ps at FF.
