Bus plan, release 1.2
=====================

This is doc/bus_plan.rst with its measured tables written again for release
1.2 (``make bus-layers-eco``): the top's layout is release 1.1's, and flat
timing has the ECO slice in all four copies.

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
(``build/plaster_rdt/final/plaster_rdt.def``, written 2026-12-24 14:49 UTC). A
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
levels (``build/checks/flat_eco/flat_timing.csv``, written 2026-12-24 15:26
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
     - 174.9
     - 28.1
     - 330.0
     - 14.6
   * - header in
     - ``header_ready``
     - spine to port
     - none
     - 200.0
     - 114.0
     - 305.5
     - 28.0
   * - verdict out
     - ``verdict``
     - spine to port
     - none
     - 251.4
     - 84.9
     - 344.1
     - 14.0
   * - acknowledgment out
     - ``ack``
     - spine to port
     - none
     - 188.5
     - 71.9
     - 287.4
     - 11.2
   * - acknowledgment out
     - ``ack_ready``
     - port to spine
     - none
     - 144.8
     - 40.5
     - 263.7
     - 17.3
   * - ``u_slice1`` request
     - ``req``
     - spine to u_slice1
     - none
     - 571.3
     - 87.6
     - 764.2
     - 50.2
   * - ``u_slice1`` request
     - ``req_credit``
     - u_slice1 to spine
     - none
     - 323.9
     - 244.1
     - 622.7
     - 124.5
   * - ``u_slice1`` result
     - ``res``
     - u_slice1 to spine
     - none
     - 211.4
     - 142.0
     - 552.9
     - 75.6
   * - ``u_slice1`` acknowledgment
     - ``ack``
     - u_slice1 to spine
     - none
     - 183.9
     - 142.6
     - 545.4
     - 60.3
   * - ``u_slice1`` acknowledgment
     - ``ack_credit``
     - spine to u_slice1
     - none
     - 490.1
     - 264.2
     - 723.1
     - 130.4
   * - ``u_slice0`` request, spine hop
     - ``req``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 553.6
     - 104.5
     - 753.4
     - 51.6
   * - ``u_slice0`` request, spine hop
     - ``req_credit``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 316.7
     - 248.7
     - 622.2
     - 125.1
   * - ``u_slice0`` request, channel hop
     - ``req``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 470.9
     - 179.0
     - 691.6
     - 89.6
   * - ``u_slice0`` request, channel hop
     - ``req_credit``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 487.9
     - 278.4
     - 701.1
     - 149.1
   * - ``u_slice0`` result, spine hop
     - ``res``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 174.8
     - 164.7
     - 539.8
     - 88.4
   * - ``u_slice0`` result, channel hop
     - ``res``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 414.2
     - 238.5
     - 669.0
     - 133.9
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack``
     - u_slice1.station to spine
     - one in ``u_slice1``
     - 191.4
     - 125.0
     - 550.7
     - 68.6
   * - ``u_slice0`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice1.station
     - one in ``u_slice1``
     - 611.8
     - 153.7
     - 782.6
     - 77.2
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack``
     - u_slice0 to u_slice1.station
     - one in ``u_slice1``
     - 312.7
     - 294.1
     - 619.3
     - 163.1
   * - ``u_slice0`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice1.station to u_slice0
     - one in ``u_slice1``
     - 392.5
     - 360.1
     - 672.3
     - 174.8
   * - ``u_slice2`` request
     - ``req``
     - spine to u_slice2
     - none
     - 601.5
     - 81.5
     - 774.2
     - 46.8
   * - ``u_slice2`` request
     - ``req_credit``
     - u_slice2 to spine
     - none
     - 328.9
     - 237.1
     - 625.6
     - 121.2
   * - ``u_slice2`` result
     - ``res``
     - u_slice2 to spine
     - none
     - 192.4
     - 129.8
     - 546.9
     - 77.9
   * - ``u_slice2`` acknowledgment
     - ``ack``
     - u_slice2 to spine
     - none
     - 222.3
     - 144.6
     - 567.8
     - 67.0
   * - ``u_slice2`` acknowledgment
     - ``ack_credit``
     - spine to u_slice2
     - none
     - 522.8
     - 236.7
     - 737.5
     - 116.9
   * - ``u_slice3`` request, spine hop
     - ``req``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 551.2
     - 103.1
     - 765.2
     - 52.1
   * - ``u_slice3`` request, spine hop
     - ``req_credit``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 321.6
     - 242.6
     - 624.3
     - 122.7
   * - ``u_slice3`` request, channel hop
     - ``req``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 471.4
     - 178.6
     - 691.7
     - 89.6
   * - ``u_slice3`` request, channel hop
     - ``req_credit``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 487.4
     - 279.1
     - 701.0
     - 149.3
   * - ``u_slice3`` result, spine hop
     - ``res``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 187.5
     - 168.8
     - 545.9
     - 88.5
   * - ``u_slice3`` result, channel hop
     - ``res``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 425.3
     - 239.1
     - 673.5
     - 134.2
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack``
     - u_slice2.station to spine
     - one in ``u_slice2``
     - 220.5
     - 131.7
     - 567.3
     - 71.2
   * - ``u_slice3`` acknowledgment, spine hop
     - ``ack_credit``
     - spine to u_slice2.station
     - one in ``u_slice2``
     - 624.2
     - 142.2
     - 788.9
     - 71.8
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack``
     - u_slice3 to u_slice2.station
     - one in ``u_slice2``
     - 317.7
     - 294.7
     - 620.8
     - 163.5
   * - ``u_slice3`` acknowledgment, channel hop
     - ``ack_credit``
     - u_slice2.station to u_slice3
     - one in ``u_slice2``
     - 393.0
     - 359.8
     - 672.4
     - 174.8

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
