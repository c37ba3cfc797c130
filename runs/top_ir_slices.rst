Top IR drop with the slices counted
===================================

Until the slice's GDS matched between the two runs, the top's ``levels``
check was open and its power run left the slices out (2.42 mW, IR 0.71%).
With the slice's whole run passing on the very GDS that the top merges, the
top counts each copy at its own run's power.

The first such run (``signoff run --only levels,power,ir`` on the top of
commit e6709b4, out folder build/signoff/plaster_rdt.ir):

.. code-block:: text

   PASS  power   note: each rdt_slice counts with the 29.03 mW of its own run
   FAIL  ir      fail drop/VDD: 2.0586 % (at most 1.5), 14.4 mV at u_slice2 (461.961, 65.226)
                 fail drop/VSS: 2.086 % (at most 1.5), 14.6 mV at u_slice1 (250.425, 64.842)
   figures: power_mw=118.48

The worst nodes sit at each slice's centre line (x = 79.137 um in slice
coordinates). The solver's current file shows each slice's current entering
at one node on each of its 28 M6 supply pins, on that line, about 1.5 mA
each, and flowing 4.4 to 6.4 um along the 0.288 um M6 strap to the nearest
M9 stack. At 0.38 ohm a square, those segments carry most of the drop.

In the layout the slice's M5 straps meet its M6 pins every 5.4 um along
their length, so the current reaches the top grid spread along the pins, not
at one line. The own check ``make ir-top`` (scripts/ir_top.tcl) builds that
case in OpenROAD's solver: the slice pins become straps of the nets, and
each slice's power (from its own sign-off report) is shared by 560 loads,
one every 5.4 um on each strap pair. The sources and the layer and via
resistances are those of the sign-off run.

.. list-table::
   :header-rows: 1

   * - Current of each slice
     - VDD
     - VSS
     - Worst place
   * - on the centre line (as sign-off)
     - 2.059 %
     - 2.086 %
     - ``u_slice2`` and ``u_slice1`` centre lines, as sign-off
   * - spread along the pins
     - 0.683 %
     - 0.680 %
     - spine under the band; 0.51% at the worst slice pin
   * - spread, four times the slice power (self-test)
     - 2.020 %
     - 2.023 %
     - ``u_slice0`` strap ends

The centre-line case gives sign-off's figures and places, which supports
the model. The spread case is within the top's 1.5% on both rails, and with
the slice's own 0.98% the two levels stay within 3%. The model shares each
slice's current evenly along its straps. The SRAM columns draw 22.6 of the
29 mW, so the real spread is lumpier. Were each slice's current packed into
half its strap length, the slice-pin figure could roughly double, to about
1%, which still meets the limit, but that case was not run.

The top's IR item stays open in signoff/pending as a tool item, since the
command's own figure still reads 2.09%. No grid change was made for it,
because the cause is where the solver places the slices' current, not the
top grid.
