Closing and release runs of release 1.2
=======================================

Release 1.2 adds the configuration register ``ACK_CONTROL`` (address
0x000002, bit 0 ``DUP_RELEASE``), with which a duplicate or stale packet
releases its coalescing entry at once. It is a metal-only ECO on release
1.1's routed slice with 56 of its 256 spare cells, and the top keeps release
1.1's layout (runs/eco_dup_release.rst). The runs followed the release steps
of the README.

Record run
----------

``signoff run signoff/rdt_slice_eco.toml -j 8 --record`` and then
``signoff run signoff/plaster_rdt_eco.toml -j 8 --record`` ran in the working
tree at commit d5b906c, on the ECO layout that the tree has held since commit
def451d. The slice's run took 14 minutes and the top's 30. The record went into
commit 45cfae8.

.. code-block:: text

   SIGNOFF PASS rdt_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
           note: survivor 93 (control): rdt_slice_coalesce.sv:185: u_coalesce.g_entry[11].count[6] stuck at 0
   SIGNOFF PASS plaster_rdt_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
           note: survivor 14 (all): rdt_spine_arbiter.sv:23: u_spine.u_verdict.u_arbiter.upper_mask[3] inverted
           note: survivor 107 (control): rdt_sram_256x64.sv:18: u_slice2.u_pipeline.g_way[2].u_tag.chip_enable stuck at 1

Release 1.1's rows of runs/signoff.csv were not touched.

Release runs
------------

The release steps ran twice, each in a fresh clone with build/ empty.

The first clone, of 45cfae8, built both releases in four minutes, and ``make
-j2 signoff SIGNOFF_JOBS=4`` without ``SIGNOFF_ARGS`` then gave SIGNOFF PASS
at all four configurations, the record check included, and ``--release``
passed at both ECO levels. ``make checks`` passed. ``make handoff`` failed:
it now writes release 1.2's folder first, and release 1.1's manifest, which
lists every file under build/handoff, found those 22 files without a source.
Commit 4ec0be2 lets release 1.1's manifest leave out release_1_2/, which has
a manifest of its own, and changes nothing that sign-off reads.

The second clone, of 4ec0be2, is the release run:

.. code-block:: text

   make -j2 signoff SIGNOFF_JOBS=4                       (20:04 to 21:40 UTC)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rdt_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rdt_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS plaster_rdt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS plaster_rdt_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

   signoff run signoff/rdt_slice_eco.toml --release -j 4 --out build/signoff/rdt_slice_eco.release
   SIGNOFF PASS rdt_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   signoff run signoff/plaster_rdt_eco.toml --release -j 4 --out build/signoff/plaster_rdt_eco.release
   SIGNOFF PASS plaster_rdt_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

   make handoff
   build/handoff/release_1_2/MANIFEST.txt: 22 files, commit 4ec0be2cafda, tree clean
   build/handoff/MANIFEST.txt: 22 files, commit 4ec0be2cafda, tree clean

   make checks                                           exit 0

The release run of the ECO slice began once the build was done and took 33
minutes; the ECO top's began once ``make signoff`` had passed the ECO slice,
whose run folder its levels check reads, and took 60 minutes beside the two
top runs of ``make signoff``. ``make checks`` ran the reset runs, scan shift
of all 20 chains, routed latency, flat timing, the timing views, timer
saturation and the top's IR of release 1.1, and the ECO checks of release
1.2: the reset runs with repeated packets (12 of 12), the proof with
``DUP_RELEASE`` held at 0, routed latency and scan shift of the ECO netlists.

The lock check is not applicable in the clones, since the locked files are
not beside them; it passed (2 of 2 items) in both record runs in the working
tree. The final GDS of both levels of both releases in the second clone
equal those of the working tree byte for byte, as do the ECO slice's final
DEF and GDS in the first. Sign-off excerpts of the two ECO release runs are
in doc/signoff/rdt_slice_eco.txt and doc/signoff/plaster_rdt_eco.txt.

CI (``.ci/run`` in a clean clone of 4ec0be2 with an empty HOME and only PATH
set) printed "12 passed, 0 failed" in 12 min 58 s.

Figures
-------

Sign-off figures of ``make signoff`` in the fresh clone of 4ec0be2 (the
release runs gave the same). Release 1.1's slice and top were rebuilt and
signed off in the same run, with the same figures as at 33e7322.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - setup, func SS (ps)
     - +56.6
     - +56.1
     - +127.0
     - +127.0
   * - hold, func FF (ps)
     - +12.2
     - +12.2
     - +8.8
     - +8.8
   * - power, sign-off (mW)
     - 21.41
     - 21.41
     - 88.21
     - 88.23
   * - IR drop, worst rail
     - 0.70%
     - 0.70%
     - 0.91%
     - 0.91%
   * - mutants, all and control
     - 30/30, 18/20
     - 30/30, 19/20
     - 29/30, 19/20
     - 29/30, 19/20
   * - lines and branches covered
     - 325/325, 97/100
     - 332/332, 100/103
     - 461/461, 149/152
     - 468/468, 152/155
   * - drc markers judged
     - 0
     - 0
     - 0
     - 0

The ECO took 0.5 ps of the slice's setup margin on its pass-through inputs;
the paths that the change lengthens kept +71 ps or more (runs/eco_dup_release.rst).
With ``DUP_RELEASE`` set, the slice drew 21.40 mW on the same workload window
(``make power-dup-release``, doc/test_plan.rst).
