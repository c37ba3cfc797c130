Top IR drop: wider slice supply straps
======================================

Sign-off's solver read 2.06% (VDD) and 2.09% (VSS) at the top on the closing
layouts of 90cb570, against the top's 1.5%. It draws each slice's current at
one node in the middle of each of the slice's 20 VDD and 20 VSS pin shapes,
which are the slice's M6 straps, and from there the current runs along the
0.288 um strap to the nearest stacks of the top grid, 4.4 to 6.4 um away
(runs/top_ir_slices.rst). Those strap segments carried most of the drop.

Top grid trials
---------------

We first built the top grid again with stronger M8 and M9 straps, each
trial judged as sign-off's solver judges it, with the slices kept as
instances (``make ir-top-grid-trials`` at commit 2ed0e02, slice power 29.03 mW
from the slice's closing run). The trials start from the floorplan, so the
spine's own cells draw nothing, and the shipped grid still gives sign-off's
figures there.

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD
     - VSS
   * - shipped grid (M8 and M9 1.6 um, each net every 10.8 um)
     - 2.059 %
     - 2.086 %
   * - M9 at the slice strap pitch, each net every 5.4 um, so a stack lies
       within 2.7 um of every slice's centre line
     - 1.946 %
     - 1.933 %
   * - M8 and M9 at 2.0 um, the deck's largest width
     - 1.950 %
     - 1.977 %
   * - both, with M9 at 1.7 um to keep 1 um between the nets
     - 1.920 %
     - 1.906 %

Every trial keeps the chip's feed points as they are (264 a net). None came
near 1.5%. The solver still brings a slice's whole current, about 41 mA, to
one line, and a stronger mesh above the slice only moves part of the drop
from the strap segments into the stacks and straps around that line.

Wider slice straps
------------------

The slice's M6 straps are its supply pins, and in the layout they too carry
current sideways to the top's stacks, 10.8 um apart on each net. We widened
them from 0.288 to 0.608 um (commit 668e48f). That is 19 times M6's 32 nm
minimum width, the widest odd multiple under the 0.64 um limit (the deck's
M6.W.2 sets the limit and M6.W.3 bars even multiples). Each pair
now takes 1.312 of every 5.4 um of M6 below the band, against 0.672. The
solver's figure at the top fell to 1.23% on both nets before any sign-off
run (scripts/ir_top.tcl in abstract mode on the rebuilt layouts), and the
top grid script was left as it was.

The kit's bar via between M5 and M6 serves only a 0.288 um strap, so pdngen
now builds each crossing from a 9 x 2 array of 24 x 32 nm cuts, and the top's
stacks land with 5 x 2 cuts of 32 nm on V6, in place of 3 x 2 bars. Such
arrays break V5.M6.AUX.2 (a V5 must be as wide as the M6 above it), which
sign-off does not judge because the platform's own supply grids break it the
same way. The slice's sampled windows hold 27,656 markers of the rules that
stock blocks break, against 23,548 before.

Closing runs
------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` then ran from a clean
clone of commit 421f5af, which also empties signoff/pending, with build/
empty. Both levels gave SIGNOFF PASS, the top's IR check among them:

.. code-block:: text

   PASS  power   note: each rdt_slice counts with the 29.07 mW of its own run
   PASS  ir      pass drop/VDD: 1.23 % (at most 1.5), 8.61 mV at u_slice2 (461.961, 65.386)
                 pass drop/VSS: 1.2356 % (at most 1.5), 8.65 mV at u_slice1 (250.425, 64.682)
   SIGNOFF PASS plaster_rdt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.288 um straps (90cb570)
     - 0.608 um straps (421f5af)
   * - top IR, sign-off (VDD / VSS)
     - 2.06 / 2.09 %
     - 1.23 / 1.24 %
   * - top IR, ``make ir-top`` by the power map
     - 0.92 / 1.05 %
     - 0.74 / 0.83 %
   * - slice IR, sign-off
     - 0.98 %
     - 0.99 %
   * - slice setup SS / hold FF (ps)
     - +80.4 / +10.2
     - +127.6 / +10.0
   * - top setup SS / hold FF (ps)
     - +146.1 / +10.5
     - +168.3 / +10.9
   * - slice power (mW)
     - 29.03
     - 29.07
   * - stock DRC markers, slice / top
     - 23,548 / 90,047
     - 27,656 / 113,147

The slice's own drop did not move, because its run feeds each pin shape whole
(ideal supplies over the 20 shapes of each net). ``make ir-top``, with the
layouts of 421f5af, places each slice's current by its own power map and
gives 0.74% (VDD) and 0.83% (VSS), worst beside the bitmap SRAMs, and with
the centre loads it gives sign-off's 1.23% and 1.24%. With the slice's 0.99%,
the two levels add to at most 2.23% against the specification's 3%.

The slice flow and the top were rebuilt from synthesis. The top's netlist
changed with the slice's new timing views (14,552 placed cells against
14,169), and the slice's timing moved within the usual spread of a new
placement. The stock marker counts come from sampled windows (55 of 272 at
the slice, 274 of 1,368 at the top). In the new runs V5.M6.AUX.2 holds 9,703
of the slice's and 30,662 of the top's; the earlier runs' counts by rule were
not kept. No drc item failed.
