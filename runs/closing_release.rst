Closing and release runs of 421f5af
===================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` ran from a clean clone
of commit 421f5af with build/ empty: synthesis and both flows, the slice's
whole run, then the top's flow and whole run, 1 hour 22 minutes in all. It is
the first closing run with the slice's 0.608 um M6 supply straps and with
signoff/pending empty.

.. code-block:: text

   SIGNOFF PASS rdt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 264 points of power.sources; VSS at the 264 points of power.sources
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS plaster_rdt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote runs/signoff.csv (--record), so the record check of the
release runs judges both levels. Each release run then ran in the same clone
on the same layouts, with its own output folder, so that the closing runs'
folders, which the top's levels check reads, stayed as they were:

.. code-block:: text

   signoff run signoff/rdt_slice.toml --release -j 4 --out build/signoff/rdt_slice.release
   SIGNOFF PASS rdt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/plaster_rdt.toml --release -j 4 --out build/signoff/plaster_rdt.release
   SIGNOFF PASS plaster_rdt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's release run took 28 minutes and the top's 51 minutes, in part
beside the closing run's last hour. ``make handoff`` and ``make checks`` then
passed in the clone on the same layouts (4 minutes). The clone was then
brought to commit c2bc9cf, which changes only the own checks' self-test and
documents, and ``make handoff`` (manifest: tree clean) and ``make
checks-selftest`` passed there (3 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup, func SS (ps)
     - +127.6
     - +168.3
   * - hold, func FF (ps)
     - +10.0
     - +10.9
   * - setup, shift SS (ns)
     - +5.68
     - +5.62
   * - power (mW)
     - 29.07
     - 118.75, each slice at 29.07
   * - IR drop, worst rail
     - 0.99%
     - 1.24%
   * - placed cells
     - 25,278
     - 14,552
   * - drc markers judged
     - 0
     - 0

The deck runs on a sample of 10 um windows (55 of 272 at the slice, 274 of
1,368 at the top). To see more of the new supply vias, drc alone ran again
on the same layouts with other draws, ``signoff run ... --only drc --seed N``
with its own output folder: the slice with seeds 2, 3 and 4 and the top with
seed 2. All four passed with no judged marker. Windows that no draw reached
were not checked, nor were the rules that sign-off leaves to stock blocks
(27,656 markers at the slice and 113,147 at the top in the closing runs).
