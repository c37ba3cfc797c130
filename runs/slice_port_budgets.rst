Slice port budgets by group
===========================

Flat timing of both levels on the release 1.0 layouts (``make port-budgets``
at commit 421f5af) showed that the slice's single budget of 550 ps for setup
and 0 ps for hold did not hold in every copy:

- the top used 572 ps of the result outputs in ``u_slice1`` and 677 ps of the
  scan outputs, against 550;
- the top gave as little as -30 ps of hold on the acknowledgment group, -29 ps
  on the pass-through to spine, -7 ps on scan in and -5 ps on scan out,
  against 0.

Those paths closed only on spare time inside the slice, which a rebuilt slice
need not keep. The scan ports of the top are held to the specification's
450 and 500 ps by the locked limits, and the top's hold repair sees the
slice's real margin in its views, not the budget, so we moved the budgets
instead and let the slice flow repair to them. Each figure was set about
20 ps beyond the worst copy at the top on the layouts of the time.

Runs
----

All builds ran ``make slice-final slice-views``, then ``make top-final``, then
``make port-budgets``, with 4 threads.

- First build: the acknowledgment hold budget of -50 ps read as too tight for
  the slice, -39 ps at ``ack_data[6]``. The hold cell before that pin gave
  51.5 ps at the budget's 10 fF and 25.9 ps at the top, where the pin sees
  1.6 fF. Output hold is now timed with ``set_load -min 1``.
- The next builds moved the result, pass-through to outer, pass-through to
  spine, scan in and scan out figures after the top's figures moved, by up to
  100 ps on the pass-through to spine setup.
- Sign-off on the fourth build failed electrical on one pin,
  ``hold6863/Y 0.3473 ns (at most 0.32)``, an HB1 that the slice ECO's hold
  repair put on two SRAM write-data pins. The ECO now starts on a slew miss
  too, and repairs slew and then hold once more after its hold cells
  (commit def6ea4).

Result
------

Layouts built at commit def6ea4, doc/port_budgets.rst:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Before: budget, layouts support (ps)
     - After: budget, layouts support (ps)
     - After
   * - result
     - setup
     - 550, 572 to 744
     - 635, 551 to 718
     - met on both sides
   * - scan out
     - setup
     - 550, 677 to 744
     - 705, 682 to 782
     - met on both sides
   * - pass-through to spine
     - setup
     - 550, 477 to 689
     - 565, 447 to 586
     - met on both sides
   * - scan in
     - setup
     - 550, 539 to 739
     - 560, 522 to 665
     - met on both sides
   * - acknowledgment
     - hold
     - 0, -25 to -30
     - -50, -80 to -11
     - met on both sides
   * - pass-through to spine
     - hold
     - 0, -8 to -29
     - -55, -80 to -26
     - met on both sides
   * - scan in
     - hold
     - 0, -28 to -7
     - -35, -72 to -10
     - met on both sides
   * - scan out
     - hold
     - 0, -28 to -5
     - -25, -39 to 32
     - met on both sides
   * - result
     - hold
     - 0, -18 to 7
     - -15, -36 to 19
     - met on both sides
   * - pass-through to outer
     - hold
     - 0, -4 to 19
     - -10, -6 to 18
     - too tight for the slice

No group is too kind to the slice or without a single figure. The pass-through
to outer hold reads too tight at ``thru_spine_req_data[44]`` in the inner
slices, where the slice's first buffer lies far from the pin and the flat
method counts that wire to the top (the plan, section Partition port budgets).

Sign-off of the same layouts, ``signoff run signoff/NAME.toml --only
sdc,slack,clocks,electrical -j 4``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
   * - ``rdt_slice``
     - SIGNOFF PARTIAL, 4 of 4 checks pass
     - +14.0
     - +10.2
   * - ``plaster_rdt``
     - SIGNOFF PARTIAL, 4 of 4 checks pass
     - +123.7
     - +8.8

The slice's worst setup path is now a pass-through to spine input,
``thru_outer_res_data[18]`` into its station register, against +127.6 ps at the
release (the top's was +168.3 ps, timed on the slice's views). Its window of 565 ps setup and -55 ps hold leaves room for the hold
cells at FF and only 14 ps at SS, so this group is the first to watch when the
slice is rebuilt.

Not run: the other sign-off checks, ``make flat-timing``, ``make
model-check``, ``make handoff`` and the scan and latency checks on these
layouts. runs/signoff.csv still holds the release figures.
