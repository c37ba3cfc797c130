Top IR drop: sign-off again, the abstract's pin shapes and the slices' power map
===============================================================================

The top's IR item was run again in sign-off on the closing layouts (the slice
and top inputs of commit 90cb570, rebuilt in the work tree at 418e6b1), with
``signoff run signoff/plaster_rdt.toml --only levels,power,ir -j 4`` into
build/signoff/plaster_rdt.ir_retry. The command is the same version as in the
closing runs, and it gave the same figures:

.. code-block:: text

   PASS  power   note: each rdt_slice counts with the 29.03 mW of its own run
   OPEN  ir      fail drop/VDD: 2.0586 % (at most 1.5), 14.4 mV at u_slice2 (461.961, 65.226)
                 fail drop/VSS: 2.086 % (at most 1.5), 14.6 mV at u_slice1 (250.425, 64.842)
   PASS  levels

Where the solver puts the slices' current
-----------------------------------------

``make ir-top-abstract`` (run at commit 5baaa74, as are the own checks
below) keeps the slices as instances and gives each its
own run's power, so the solver draws the current at the pin shapes of the
abstract that it reads, as sign-off does. With the flow's abstract it gives
sign-off's figures at sign-off's places. With a copy of the abstract whose M6
supply pins are cut into 1,165 pieces, each centred on one of the slice's M5
to M6 vias (scripts/segment_abstract.py), the same layout reads 0.68%:

.. list-table::
   :header-rows: 1

   * - Slice abstract
     - VDD
     - VSS
     - Worst place
   * - as the flow writes it (one shape a strap)
     - 2.059 %
     - 2.086 %
     - ``u_slice2`` and ``u_slice1`` centre lines
   * - straps cut at the M5 to M6 vias
     - 0.683 %
     - 0.680 %
     - spine under the band; 0.23% at the slices

The whole excess over 1.5% therefore comes from where the solver puts a
hardened block's current, which is one node at the centre of each pin shape.

We did not change the abstract. The solver joins all shapes of a pin through 1
milliohm links, so with the pieces it lets each slice's current move to the
pieces under the stacks and reads 0.23% at the slices, where the power map
below gives up to 1.05%. Sign-off would then pass on a figure that is kinder
than our own model, reached by shaping an input around the solver. The top
grid was built once on the cut abstract (floorplan and grid stages in a
scratch folder): pdngen then lands 566 of the 2,936 full-width stacks on one
piece each, with 0.874 or 0.918 um landings in place of 1.6 um and the same
cut arrays (3 x 2, 3 x 2 and 2 x 2), so the grid itself would be unchanged in
strength.

Own check with the slices' power map
------------------------------------

The own check used to share each slice's current evenly over 560 loads, one
every 5.4 um on each strap pair. ``make ir-top`` now shares it by where the
slice's own sign-off run found it. scripts/slice_power_map.py bins the
instance table of that run (power/instances.tsv) by the final DEF's
placement, at 1 um, with each SRAM's power spread over its outline. Each bin
goes to the nearest load, mirrored as the copy is. The heaviest load then
draws 0.365 mW, 7.0 times the even share, beside the bitmap SRAMs.

.. list-table::
   :header-rows: 1

   * - Slice current
     - VDD
     - VSS
     - Worst place
   * - even along the pins
     - 0.683 %
     - 0.680 %
     - spine under the band
   * - by the slice's power map
     - 0.921 %
     - 1.052 %
     - slice loads beside the bitmap SRAMs' south edge: ``u_slice2``
       (534.861, 46.326) and ``u_slice0`` (12.753, 45.942)

The map case is the stand-in for the top's item from now on. With the slice's
own 0.98%, the two levels add to at most 2.03% against 3%.

Not checked: the map takes each SRAM's power as even over its outline, and
that power rests on the typical-only SRAM view. Current density is not judged
by sign-off or by this check.
