Release 1.2: duplicate acknowledgment release as a metal-only ECO
===================================================================

Release 1.2 adds the configuration register ``ACK_CONTROL`` (address 0x000002, bit 0 ``DUP_RELEASE``). With the
bit set, a duplicate or stale packet releases the coalescing entry that it updates or takes, as if the entry's
count had reached ``ACK_COUNT`` with this packet (doc/interface.rst). It is made on the routed slice of
release 1.1 with that release's spare cells, on metal and via layers only. The top's layout is release 1.1's.

The figures below come from ``make eco-slice eco-slice-views`` in the working tree at commit 1d2702e and the
commit after it, which fixed the script's choice of points (see "What failed on the way"). The layout is
deterministic: two builds from the same database gave the same DEF.

The change
----------

``eco/rtl.patch`` changes three slice files, and ``make eco-source`` applies it to a copy under
``build/eco/src``.

- ``rdt_slice_config``: ``dup_release`` is written by a configuration write to ``ADDR_ACK_CONTROL``, on the
  ungated clock, with a synchronous reset to 0.
- ``rdt_slice``: ``done_repeat`` is set when the result word, which holds the verdict of the packet in stage W,
  gives reason 1 or 2.
- ``rdt_slice_coalesce``: each entry's count flag takes ``reached_next | (repeat_release & field_enable)``, where
  ``repeat_release = dup_release & done_repeat``. The field enable is the entry's take or update, and reset.
  It holds in reset too, when no entry is held, so the term needs no other condition.

The term goes into the registered count flag, so the entry is released in the next cycle, exactly as on its count.

Gates from the spares
---------------------

The script ``flow/slice/dup_release.tcl`` reads the final 1.1 database with the final SPEF, and first writes
``taps.rpt``: every net that the change taps, with its setup and hold slack and the distance from its driver to
the nearest free spare of each kind. The main lines:

.. list-table::
   :header-rows: 1

   * - Tapped net
     - Setup, hold (ps)
     - Nearest free spare
   * - Address zero terms of ``w_psn`` (bits 5 to 20, from the ``ACK_COUNT`` decode)
     - +464 to +488, +138 to +159
     - 36 to 45 um
   * - ``w_valid``, ``w_config`` (complements)
     - +194 and +179, +36 and +29
     - 5 to 6 um
   * - Result word bits 17 and 18 (reason, complements)
     - +138 and +119, +30 and +24
     - 45 and 10 um
   * - Count flag next states of the 21 entries
     - +161 to +309, +35 to +65
     - 10 to 24 um
   * - Field enables of the 21 entries
     - +122 to +188, +149 to +183
     - 5 to 22 um

The count flags sit in one corner of the table, at x 128 to 145 um and y 102 to 110 um, between the clusters at
y 93 and y 119. With two AO22 a cluster, the four clusters around them give eight AO22 gates. So the script
orders the entries by setup slack, gives each an AO22 within 50 um of its flop, and builds the rest from two NAND2
and an inverter, ``NAND2(!next, NAND2(repeat, enable))``, in the same near clusters.

.. list-table:: Spares taken (56 of 256, in 9 of 16 clusters)
   :header-rows: 1

   * - Function
     - Cells
     - Clusters
   * - ``DUP_RELEASE`` flop
     - SDFHx1
     - 6
   * - Write decode of 0x000002 from the zero terms, ``w_valid`` and ``w_config``
     - 8 NAND2, 4 NOR2, 1 INV
     - 2, 4
   * - Next state, ``!reset & (write ? data[0] : bit)``
     - 1 AO22, 1 NOR2
     - 4, 6
   * - Repeat term, ``bit & (reason is 1 or 2)``
     - 2 NOR2, 1 AO22
     - 4, 7
   * - Repeat fan-out, one buffer for each half of the entries
     - 2 BUF
     - 7, 9
   * - Entry terms in AO22 form (14 entries)
     - 14 AO22
     - 5 to 9, 14, 15
   * - Entry terms in NAND2 form (7 entries)
     - 14 NAND2, 7 INV
     - 6 to 9

``build/rdt_slice_eco/final/spares_taken.rpt`` lists every taken spare with its pins, and ``make spares-table``
lists them by cluster.

The flop is clocked from ``clknet_leaf_92_clk``, the ungated leaf whose nearest register lies closest to it, so
the configuration write and reset reach it in every cycle. Its scan input takes the chain's net ahead of
``u_coalesce.g_row[3].g_pair[11].row_first``, a register of the same leaf, and that register's scan input takes
the flop's output. Its scan enable is that register's.

Routing
-------

The script starts an incremental global route, makes the edits with odb, destroys the wires of every net whose
pins changed, and routes them again. 141 nets were routed again: the new nets, the tapped nets and 23 tie nets
that lost pins. The detailed router ended with no violation, and no slew violation was left. No cell was added,
removed, resized or moved.

Between the two final DEFs, 142 nets differ: the 141 that the script routed again, and ``_08953_``, which lost one
M5 patch of 0.024 x 0.013 um that the router took off beside a new wire. The changed wires lie on M1 (pin vias
only) to M6, with vias V1 to V5, so those are the layers that release 1.2 changes; M7 to M9, V6 to V8 and every
base layer are release 1.1's.

.. list-table:: Wire and via segments added or removed, by layer
   :header-rows: 1

   * - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - V1
     - V2
     - V3
     - V4
     - V5
   * - 504
     - 2,229
     - 2,007
     - 1,490
     - 928
     - 124
     - 504
     - 1,159
     - 864
     - 633
     - 239

A second try kept the new wires to M2 to M4, to leave M5, M6, V4 and V5 as they were. Given that layer range,
the detailed router treated the existing M5 and M6 wires of other nets as violations and ended its first passes
with 80,000 to 84,000 of them, so the ECO keeps the slice's own range, M2 to M6.

.. figure:: ../doc/images/rdt_slice_eco.png

   The ECO slice (``make eco-picture``): wires of the 142 nets that differ
   from release 1.1, the 56 spare cells taken and the 200 left.

Timing before and after
-----------------------

Extracted timing of the router's own timer, on the final SPEF of each database:

.. list-table::
   :header-rows: 1

   * - Corner
     - 1.1 setup (ps)
     - 1.1 hold (ps)
     - 1.2 setup (ps)
     - 1.2 hold (ps)
   * - SS
     - +53.8
     - +34.1
     - +52.9
     - +34.1
   * - FF
     - +152.5
     - +12.3
     - +152.6
     - +12.3

Sign-off's release runs (runs/closing_release_1_2.rst) read the slice at +56.1 ps of setup at SS against
+56.6 ps in 1.1, and +12.2 ps of hold at FF in both; the top read +127.0 ps and +8.8 ps in both releases.

The worst paths are the same pass-through inputs in both. The count flags' worst setup slack fell from +161 to
+71 ps (entries 18 and 20, AO22 form at 49 and 23 um), and the repeat term's worst path has +447 ps.

What failed on the way
----------------------

- The first form gave every entry an AO22, nearest first in slack order. The last seven went to clusters 62 to
  98 um away, and global routing read -59.3 ps at SS (entry 13, AO22 at 85 um): the old next state and the new
  one each ran the distance, 129 and 183 ps. The NAND2 form within 50 um replaced it.
- That run also estimated every net from global routing, which read the untouched pass-through inputs 31 ps
  worse than their extraction. The script now keeps the extracted parasitics and estimates only the nets it
  changed.
- The entry loop reused the variable of the flop's point, so the flop's next-state gate and the copies of reset,
  ``w_valid`` and ``w_config`` were chosen near the last entry, 26 um from the flop. The loop now has its own
  variable.
