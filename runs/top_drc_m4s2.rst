Top DRC: M4.S.2 at the SRAM pin edge
====================================

The top's whole sign-off run on the tree of d5fad28 failed drc on 64 markers
of M4.S.2 (M4 spacing 40 nm) at x 632.15 to 632.17 um, y 133.8 to 138.4 um.
The deck runs on a sample of 10 um windows (274 of the top's 1,368), and the
marker list holds the sampled windows of every copy. We mapped each marker
into slice coordinates with the placements from the top's DEF:

.. list-table::
   :header-rows: 1

   * - Copy
     - Placement
     - Marker x (um)
     - Slice x (um)
   * - ``u_slice0``
     - (6.516, 10.032) N
     - 80.212 to 80.236
     - 73.696 to 73.720
   * - ``u_slice1``
     - (171.288, 10.032) N
     - 244.984 to 245.008
     - 73.696 to 73.720
   * - ``u_slice2``
     - (382.824, 10.032) FN
     - 467.378 to 467.402
     - 73.696 to 73.720
   * - ``u_slice3``
     - (547.596, 10.032) FN
     - 632.150 to 632.174
     - 73.696 to 73.720

Every copy had them at the same slice coordinates, so the fault was the
slice's own, and the slice's passing run had simply not sampled a window
there. Both shapes of each marker belong to the slice. One is the routed M4
wire on an SRAM signal pin of way 2 (pin at 73.720 to 73.744, the SRAM's
right edge in FN). The other is the M4 of a VIA45 that pdngen put where a
core M5 strap (73.61 to 73.73) crosses the end of the SRAM's M4 supply
stripe, which the SRAM's LEF starts 48 nm inside its pin edge. The via's M4
ends at 73.696, 24 nm from the wire. The other SRAM columns have no strap
over their pin edge, which is why only way 2 showed it.

Fix (6ddd069): flow/slice/grid.tcl removes every M4 to M5 supply via whose
cut lies within 0.2 um of an SRAM's pin edge (165 vias over the 8 SRAMs).
Each stripe keeps the vias of its other straps, and both nets stay connected
(PSM-0040).

A KLayout probe of M4 end-to-end gaps under 40 nm over the whole GDS (not a
committed check) found 172 on the old top GDS (43 a copy) and none on the
rebuilt slice GDS. The closing runs judge the result (doc/signoff/).
