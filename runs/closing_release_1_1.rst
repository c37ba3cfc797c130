Closing and release runs of release 1.1
=======================================

Release 1.1 gates each SRAM's clock to its accesses, gates the result and
acknowledgment words and two U-stage banks, adds spare cells to both levels,
sets the slice's port budgets by group and counts the specification's SRAM
power in the IR run (doc/plan.rst, RTL freeze; runs/slice_clock_gates.rst;
runs/spares.rst; runs/slice_port_budgets.rst). The runs followed the release
steps of the README.

Record run
----------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` ran in a clean clone of
commit 44bd968 with build/ empty, 1 hour 32 minutes in all, beside other
runs on the machine. The record went into commit 33e7322.

.. code-block:: text

   SIGNOFF PASS rdt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
           note: survivor 14 (all): rtl/rdt_spine_arbiter.sv:23: u_spine.u_verdict.u_arbiter.upper_mask[3] inverted
           note: survivor 106 (control): rtl/rdt_sram_256x64.sv:17: u_slice2.u_pipeline.g_way[2].u_tag.chip_enable stuck at 1
   SIGNOFF PASS plaster_rdt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both final DEF and GDS files of the clone equal those of the working tree
byte for byte. The commits between 44bd968 and 33e7322 change documents, the
own checks and the SRAM wrappers' design assertions; the synthesized slice
netlist with those assertions equals the one without them byte for byte.

Release runs
------------

In a fresh clone of 33e7322 with build/ empty, ``make signoff
SIGNOFF_JOBS=6`` without ``SIGNOFF_ARGS`` built both levels and signed them
off, the record check included, in 59 minutes. The layouts equal those of the
record run. The release runs started in the same clone with their own output
folders, the slice's once its ``make signoff`` run had begun and the top's
once the top's own run had begun:

.. code-block:: text

   make signoff SIGNOFF_JOBS=6
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rdt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS plaster_rdt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/rdt_slice.toml --release -j 4 --out build/signoff/rdt_slice.release
   SIGNOFF PASS rdt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/plaster_rdt.toml --release -j 4 --out build/signoff/plaster_rdt.release
   SIGNOFF PASS plaster_rdt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's release run took 28 minutes and the top's 49. ``make handoff``
then wrote build/handoff/ with the manifest line ``22 files, commit
33e73220d547, tree clean``, and ``make checks`` passed on the same layouts:
reset runs, scan shift of all 20 chains, routed latency (12, 10, 10 and 12
cycles), flat timing (+93.7 ps setup at SS, +8.8 ps hold at FF), the timing
views against the layout, timer saturation and the top's IR by power map
(0.709% VDD, 0.728% VSS). A first ``make checks`` in the clone stopped at
``ir-top``, which had started before the top's sign-off run had written its
power table; it read a folder instead of that table and failed, and it passed
once the table stood (the check now says the input is missing).

``make checks-selftest check-floorplan-selftest`` ran with ``-k`` in the
working tree on the same layouts. Every case behaved as expected except one:
the timing-view check passes a slice view whose ``res_data[3]`` clock-to-output
is 10 ps slow, since the bound there is now 17.5 ps. That case stays in as a
listed miss, and a 25 ps case fails as it must (doc/integration.rst, Timing
model accuracy).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - setup, func SS (ps)
     - +127.6
     - +56.6
     - +168.3
     - +127.0
   * - hold, func FF (ps)
     - +10.0
     - +12.2
     - +10.9
     - +8.8
   * - setup, shift SS (ns)
     - +5.68
     - +5.62
     - +5.62
     - +5.58
   * - power, sign-off (mW)
     - 29.07
     - 21.41
     - 118.75
     - 88.21
   * - power, workload without the SRAM allowance (mW)
     - 29.07
     - 8.61
     - 118.75
     - 37.01
   * - IR drop, worst rail
     - 0.99%
     - 0.70%
     - 1.24%
     - 0.91%
   * - placed cells
     - 25,278
     - 25,976
     - 14,552
     - 14,671
   * - drc markers judged
     - 0
     - 0
     - 0
     - 0

The slice's setup margin went to the pass-through inputs, whose budget is now
565 ps with a hold budget of -55 ps (doc/plan.rst, Partition port budgets).
Windows that no drc draw reached were not checked, nor were the rules that
sign-off leaves to stock blocks (27,583 markers at the slice and 113,018 at
the top in the record run).
