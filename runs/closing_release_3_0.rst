Closing and release runs of release 3.0
=======================================

Release 3.0 holds release 2.0, unchanged, and the wide-tag derivative (runs/wide_tag.rst). The runs followed the
release steps of the README, for both products in one ``make signoff``.

Record runs
-----------

The derivative's levels were recorded by whole ``--record`` runs in the working tree: ``rdt_slice_wide`` on the
layouts of commit e4f0cc6 (18 minutes) and ``plaster_rdt_wide`` on the layouts of commit 6951007 (26 minutes, most of
it in DRC). Later commits before the record change no input of those layouts. The record went into commit ea7055b.
Release 2.0's record rows are those of its own release.

.. code-block:: text

   SIGNOFF PASS rdt_slice_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
           note: survivor 93 (control): rtl/rdt_slice_coalesce.sv:185: u_coalesce.g_entry[11].count[6] stuck at 0
           note: survivor 103 (control): rtl/rdt_slice_coalesce.sv:167: reset stuck at 0 in 'take[index] | update[index] | reset'
   SIGNOFF PASS plaster_rdt_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
           note: survivor 14 (all): rtl/rdt_spine_arbiter.sv:23: u_spine.u_verdict.u_arbiter.upper_mask[3] inverted

Release 2.0 at the release commit
---------------------------------

``git diff 55f1195`` over every RTL, constraint and flow-setting file that 2.0 builds from (rtl/*.sv,
constraints/*.sdc, flow/common, flow/slice, flow/top, flow/*.mk, designs/rdt_slice.json, designs/plaster_rdt.json,
the scripts of tools/ outside tools/wide/, signoff/*_1g2.toml) is empty at e78cad1. Its final
DEF and GDS of both levels, built from clean clones of e4f0cc6 and of e78cad1, have these MD5 sums, which are
55f1195's:

.. code-block:: text

   96ccc29e64862af754009599815e791f  build/rdt_slice/final/rdt_slice.def
   ead5d929b4a94896b6107a07a6a97656  build/rdt_slice/final/rdt_slice.gds
   1f347611a7a4f794c202355fdb4070ad  build/plaster_rdt/final/plaster_rdt.def
   2c330147c96fa756e1284ebeb516da73  build/plaster_rdt/final/plaster_rdt.gds

The derivative's, built in the same clone, equal the record layouts of the working tree byte for byte:

.. code-block:: text

   8ea71457da38622072e047f7f0cbb88d  build/wide/out/rdt_slice/final/rdt_slice.def
   8e6b2dbe1a126c7e62e2f080c989c90b  build/wide/out/rdt_slice/final/rdt_slice.gds
   7ec15f4f52dbcb48399db44ba9dae74a  build/wide/out/plaster_rdt/final/plaster_rdt.def
   7f0a30a99a6f0c566172ff8c6c72622f  build/wide/out/plaster_rdt/final/plaster_rdt.gds

Release runs
------------

A fresh clone of e78cad1, alone in a new folder, with build/ a link to an empty folder, ran ``make -j2 signoff``
without ``SIGNOFF_ARGS`` (96 minutes, building both products first, 2.0 and the derivative side by side). Once both
slices had passed, the derivative's two ``--release`` runs went beside the tops' plain runs on the same layouts.
In the clone, ``lock`` is not applicable, because no lock folder stands beside it.

.. code-block:: text

   make -j2 signoff
   PASS  record       22 of 22 items passed, 0 s     (each of the four levels)
   SIGNOFF PASS rdt_slice_wide: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rdt_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plaster_rdt_wide: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS plaster_rdt_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   signoff run signoff/rdt_slice_wide.toml --release -j 3 --out build/signoff/rdt_slice_wide.release
   SIGNOFF PASS rdt_slice_wide: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/plaster_rdt_wide.toml --release -j 3 --out build/signoff/plaster_rdt_wide.release
   SIGNOFF PASS plaster_rdt_wide: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

On the same layouts, ``make handoff`` passed in 40 s. It wrote release 2.0's views into build/handoff/release_2_0
and the derivative's into build/wide/out/handoff/wide_3_0, each with its manifest (commit e78cad1, tree clean); every
hand-off SDC timed its layout as its source does (the derivative's slice func SDC: setup 30.81, hold 24.28 ps with
either). ``make checks`` passed in 8 min 42 s for both products: reset runs, scan shift of every chain, routed
latency, flat timing, timing views against flat timing, timer saturation, and the top's IR with each slice's
current placed by its power map (2.0: 0.954%, the derivative: 0.888%).

CI from a clean clone of e78cad1 with an empty HOME and only PATH set printed "21 passed, 0 failed" in 19 min 9 s:
the function checks of all four configurations side by side, ``--early`` at all four levels, and the rest of the
list in the README.
