Closing runs of release 3.2
===========================

Release 3.2 lays both products out again with the distance-1 merge on covered runs (runs/loop_safe.rst). Each
record run below is one ``make -j2 signoff SIGNOFF_ARGS=--record`` in a fresh clone of the repository, alone in a
new folder, with build/ a link to an empty folder and FLOW_HOME at the machine's install. Nothing was kept from
one clone to the next.

First run, at 5cd4ae2
---------------------

Both products were built. ``rdt_slice_wide`` and then ``plaster_rdt_wide`` passed, and ``rdt_slice_1g2`` failed
one check, so its top did not run and make ended with exit 2:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed, 1099 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: [-0.025, 0.54] ns against the mean clock arrival at SS (min at most -0.025, max at least 0.55)
           fail output_delay/func: thru_spine_ack_data[0], thru_spine_ack_data[100], thru_spine_ack_data[101] and 144 more: [-0.035, 0.225] ns against the mean clock arrival at SS (min at most -0.04, max at least 0.225)
   SIGNOFF FAIL rdt_slice_1g2 (not signed off): 27 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice SDC had taken the moved budgets, and signoff/rdt_slice_1g2.toml still declared the old ones. c630819
declares the new values; ``signoff run --only sdc`` then passed on the same layout.

Second run, at c630819
----------------------

All four levels passed, and every own check passed but one:

.. code-block:: text

   SIGNOFF PASS rdt_slice_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rdt_slice_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS plaster_rdt_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS plaster_rdt_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   power map: 17340 bins, heaviest load 0.9367 mW, 20.7 times the even share
   FAIL VDD drop 12.14 mV, 1.734 % of 0.70 V (limit 1.5 %), worst at slice_load_u_slice2_19_0 at (394.9380, 116.6860) um
   FAIL VSS drop 10.86 mV, 1.551 % of 0.70 V (limit 1.5 %), worst at slice_load_u_slice3_19_0 at (563.2020, 115.9820) um

The failing check is ``ir-top``, the 32-SRAM top's drop with each slice's current placed by its power map. Its
worst point is the east corner of the slice's reserved band, where the band's current meets the slice's M6
straps; release 3.1's record read 1.05% there with a heaviest load of 0.74 mW. The slice's own sign-off drop had
risen to 1.34% (0.92% in 3.1), at a clock buffer on the same corner. Per instance, the east band corner
(x above 140 um) drew 0.92 mW against 0.43 mW in 3.1: 282 flops of 17 coalescing entries' timers, which count in
every cycle, and their clock buffers had been placed there. The derivative's check passed at 0.88%.

``make handoff`` passed in that clone (22 files, commit c630819, the tree marked not clean because the record run
had rewritten runs/signoff.csv).

b7a9ea0 moves the timer flops and gates that the timing-driven placement puts in the band to below its edge,
before legalization (225 cells in the first layout). With 3.2's power per instance, the east band corner falls to
0.49 mW.

Third run, at b7a9ea0
---------------------

``make -j2 signoff SIGNOFF_ARGS=--record`` built both products, signed off all four levels and ran both products'
own checks, and ended with exit 0 after 81 min:

.. code-block:: text

   SIGNOFF PASS rdt_slice_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rdt_slice_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS plaster_rdt_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS VDD drop 6.17 mV, 0.881 % of 0.70 V (limit 1.5 %), worst at slice_load_u_slice2_6_0 at (394.9380, 46.4860) um
   SIGNOFF PASS plaster_rdt_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS VDD drop 10.25 mV, 1.464 % of 0.70 V (limit 1.5 %), worst at slice_load_u_slice2_19_0 at (394.9380, 116.6860) um
   PASS VSS drop 9.29 mV, 1.327 % of 0.70 V (limit 1.5 %), worst at slice_load_u_slice3_19_0 at (563.2020, 115.9820) um
   exit 0

The record is runs/signoff.csv. The own checks that passed in the same make call are the reset runs, scan shift of
both levels, routed latency, flat timing, the timing views against flat timing, timer saturation and the tops' IR
with each slice's power map, and the derivative's function checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ps)
     - IR
     - Power (mW)
     - Mutants (all / control)
   * - ``rdt_slice_1g2``
     - +21.0 / +5.6
     - 1.14%
     - 26.33
     - 100% / 90%
   * - ``plaster_rdt_1g2``
     - +6.1 / +6.9
     - 1.12%; 1.46% with the slices' power maps
     - 108.5
     - 96.7% / 95%
   * - ``rdt_slice_wide``
     - +16.3 / +5.7
     - 0.37%
     - 23.99
     - 100% / 95%
   * - ``plaster_rdt_wide``
     - +39.1 / +5.7
     - 1.02%; 0.88% with the slices' power maps
     - 98.9
     - 96.7% / 100%

Flat timing read +6.1 / +6.4 ps (32-SRAM) and +27.7 / +5.7 ps (derivative) at SS setup and FF hold. The timing
views agree with flat timing within 4.9/2.4 ps (slice) and 7.4/3.6 ps (top) in the 32-SRAM product and within
4.3/2.1 and 6.8/3.4 ps in the derivative. Survivors: 96 in both slices' control draws (the saturated count bit, as
95 before) and 109 in the 32-SRAM slice's control draw (``reset`` stuck at 0 in the field enable of coalescing
entry 19), 15 in both tops, and 111 in the 32-SRAM top's control draw (a tag SRAM's chip enable stuck at 1).
Survivor 109 is new with this netlist and is neither argued nor tested yet.

Verification run, at 246a70d
----------------------------

A second fresh clone, of the commit that holds the record and the documents written from it, ran
``make -j2 signoff`` without ``SIGNOFF_ARGS``, so that sign-off's record check judged the committed
runs/signoff.csv. It ended with exit 0:

.. code-block:: text

   SIGNOFF PASS rdt_slice_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rdt_slice_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plaster_rdt_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS plaster_rdt_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS VDD drop 10.25 mV, 1.464 % of 0.70 V (limit 1.5 %), worst at slice_load_u_slice2_19_0 at (394.9380, 116.6860) um

The final DEF and GDS of both levels in both products equal those of the record clone byte for byte. The
``--release`` runs were not made.
