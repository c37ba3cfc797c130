Closing sign-off runs
=====================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` ran from a clean clone
of commit 90cb570 with build/ empty: synthesis and both flows, the slice's
whole run, then the top's flow and whole run, 2 hours 19 minutes in all. The
clone rebuilt every final file of both levels (DEF, GDS, netlists, views) to
the same bytes as the working tree, so the slice GDS that the top merged is
the one that the slice's run judged.

.. code-block:: text

   SIGNOFF PASS rdt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   OPEN  ir           0 of 2 items passed
   SIGNOFF OPEN plaster_rdt (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top before (d5fad28)
     - Top now
     - Slice now
   * - verdict
     - FAIL (drc), levels open
     - OPEN (ir, tool item)
     - PASS
   * - setup, func SS (ps)
     - +141.6
     - +146.1
     - +80.4
   * - hold, func FF (ps)
     - +5.8
     - +10.5
     - +10.2
   * - power (mW)
     - 2.42 (slices left out)
     - 118.5
     - 29.0
   * - IR drop
     - 0.71%
     - 2.09% (sign-off's solver), 0.68% (``make ir-top``)
     - 0.98%
   * - drc markers judged
     - 64 (M4.S.2)
     - 0
     - 0

The run wrote runs/signoff.csv (--record), so the record check of later runs
judges both levels. ``signoff run --release`` on the slice gave SIGNOFF PASS
at commit 6c5b644 on the same layouts. It was not run at the top, where the
open IR item fails it. After the runs, ``make handoff`` and ``make checks``
ran in the same clone at commit c6e919d (no layout input changed).
