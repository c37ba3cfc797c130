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

Release 1.0 moved to commit 1fc74e8
-----------------------------------

Commit 421f5af fails a clean ``make signoff``. Its runs/signoff.csv still
holds the figures of the first full pass, and the renewed record went in
with 29d70de. The closing runs above passed only because ``--record`` renews
the record instead of comparing with it, and the release runs read a working
tree that already held the new file. On the closing layouts of 421f5af, with
that commit's record, sign-off's record check alone fails on the slice
(``signoff run signoff/rdt_slice.toml --only parasitics,slack,routing,record``
with its own output folder):

.. code-block:: text

   FAIL  record       3 of 5 items passed, 0 s
           fail setup_slack_ns: 0.12757, recorded as 0.080394 (within 0.02)
           fail wire_length_um: 3.1218e+05, recorded as 3.0316e+05 (within 6.06e+03)

Release 1.0 is therefore commit 1fc74e8, which holds the record of its own
layouts. Its layouts are those of 421f5af. The commits between change
documents, the IR self-test in scripts/checks.mk (the centre case, which now
passes, is no longer among the inputs that must fail), one comment in
flow/slice/grid.tcl and the README's release steps.

In a fresh clone of 1fc74e8 with build/ empty, ``make slice-final
slice-views top-final`` built both levels first (2 minutes), and ``make
signoff`` without ``SIGNOFF_ARGS`` then ran. It found the slice up to date,
built the top again (its synthesis stamp now took in the slice's view, which
did not exist when the first call read the makefiles), and reached the
figures of the closing runs. The record check passed at both levels:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rdt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS plaster_rdt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` then passed at both levels on the same layouts,
each with its own output folder:

.. code-block:: text

   signoff run signoff/rdt_slice.toml --release -j 4 --out build/signoff/rdt_slice.release
   SIGNOFF PASS rdt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/plaster_rdt.toml --release -j 4 --out build/signoff/plaster_rdt.release
   SIGNOFF PASS plaster_rdt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first release run of the top failed electrical (``port_buffers: 10 ports
meet logic with no buffer or pad between``). It had started as soon as the
slice's run ended, while ``make signoff`` was still building the top's layout
again, so it read a layout that was replaced during the run. Run again once
the top's layout stood, it passed as above. The README's release steps now
start the top's release run only once ``make signoff`` has begun the top's own
run.

The slice's ``make signoff`` run took 27 minutes and the top's 54, the slice's
release run 27 and the top's rerun 57, beside other work on the machine.
