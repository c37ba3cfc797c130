Closing and release runs of release 2.0
=======================================

Release 2.0 is release 1.2's function at 832 ps, a new base-layer build of both levels
(runs/speed_grade_1g2.rst). The runs followed the release steps of the README.

Record run
----------

``signoff run signoff/rdt_slice_1g2.toml -j 4 --record`` and then ``signoff run signoff/plaster_rdt_1g2.toml -j 4
--record`` ran in the working tree on the layouts of commit 97b8f1f, which later commits before the record do not
change. The slice's run took 29 minutes and the top's 58, most of it in DRC. The record went into commit 55f1195.

.. code-block:: text

   SIGNOFF PASS rdt_slice_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
           note: survivor 93 (control): rtl/rdt_slice_coalesce.sv:185: u_coalesce.g_entry[11].count[6] stuck at 0
   SIGNOFF PASS plaster_rdt_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
           note: survivor 14 (all): rtl/rdt_spine_arbiter.sv:23: u_spine.u_verdict.u_arbiter.upper_mask[3] inverted
           note: survivor 107 (control): rtl/rdt_sram_256x64.sv:18: u_slice2.u_pipeline.g_way[2].u_tag.chip_enable stuck at 1

The survivors are release 1.2's, argued in doc/test_plan.rst. A first whole run of the slice on the layouts of
243d4df had passed every check but the record, and was not recorded, because the routed floorplan check then failed
utilization at 54.13%.

Release runs
------------

A fresh clone of 55f1195, alone in a new folder, with build/ a link to an empty folder, ran ``make signoff
SIGNOFF_JOBS=4`` without ``SIGNOFF_ARGS`` (90 minutes, building every stage first). The ``--release`` run of each
level went beside it on the same layouts: the slice's once every stage was built, the top's once the plain slice run
had passed.

.. code-block:: text

   make signoff SIGNOFF_JOBS=4
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rdt_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS plaster_rdt_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   signoff run signoff/rdt_slice_1g2.toml --release -j 4 --out build/signoff/rdt_slice_1g2.release
   SIGNOFF PASS rdt_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/plaster_rdt_1g2.toml --release -j 4 --out build/signoff/plaster_rdt_1g2.release
   SIGNOFF PASS plaster_rdt_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in the clone, since no lock folder stands beside it; it passed 3 of 3 in the
record runs. The clone's final DEF and GDS of both levels are byte for byte those of the working tree.

Figures of the release runs (doc/signoff/rdt_slice_1g2.txt, doc/signoff/plaster_rdt_1g2.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rdt_slice_1g2``
     - ``plaster_rdt_1g2``
   * - Setup at SS, func (ps)
     - +4.0
     - +23.0
   * - Hold at FF, func (ps)
     - +7.9
     - +7.5
   * - Setup at SS, shift (ns)
     - +5.60
     - +5.64
   * - Die (um)
     - 158.436 x 160.650
     - 712.800 x 180.650
   * - Power with the SRAM allowance (mW)
     - 25.64
     - 105.48
   * - Static IR
     - 0.76%
     - 1.09%
   * - Placed cells
     - 25,843
     - 13,721 and four slices

On the same layouts, ``make handoff`` wrote GDS, LEF, Liberty of three corners, netlist, SPEF and SDC of both
levels into build/handoff/release_2_0 with its manifest ("22 files, commit 55f119504a9b, tree clean"), and ``make
checks`` passed: the reset runs on the RTL and the routed netlists (each 6 of 6 random starts), scan shift through
all 4 slice and 20 top chains, routed latency (12, 10, 10 and 12 cycles), flat timing and the timing-view check
(0 failed), timer saturation, and the top's IR with each slice's current placed by its power map (0.95%). The
clone's tree was still clean at the end.

CI from a clean clone with an empty HOME printed "14 passed, 0 failed" in 14 min 7 s at commit 8d9b986.
