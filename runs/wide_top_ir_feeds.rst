Derivative top IR at its own feed points
========================================

signoff/plaster_rdt_wide.toml held release 2.0's feed points, 264 + 264 at
y = 15.325 to 165.325 um. The grid stage puts the first point of an M9 strap
(length - 150)/2 from its end, which is 14.650 um on the derivative's 179.3 um
die, and the derivative's die is 3.456 um wider, so its VDD strap at
x = 714.800 um had no point at all. The toml now holds the list that the
derivative's own grid stage writes (build/wide/out/plaster_rdt/grid/
power_sources.toml): 268 VDD and 264 VSS points at y = 14.650, 64.650,
114.650 and 164.650 um.

The runs were on the derivative's layouts of commit 8763344, built in a clean
build folder, whose top GDS is the record's.

.. list-table::
   :header-rows: 1

   * - Run
     - 2.0's points, VDD / VSS
     - Own points, VDD / VSS
   * - sign-off ``power,ir``, each slice at 23.547 mW
     - 1.07% (record run, worse rail)
     - 1.0067% / 1.0716%
   * - ``make wide-ir-top IR_TOP_LOADS=centre``
     - 1.014% / 1.073%
     - 1.007% / 1.071%
   * - ``make wide-ir-top`` (power map)
     - 0.756% / 0.902%
     - 0.742% / 0.888%

::

    PASS  power        3 of 3 items passed, 226 s
    PASS  ir           2 of 2 items passed, 386 s
        note: static, with ideal supplies: VDD at the 268 points of power.sources; VSS at the 264 points
    figures: power_mw=97.14
    drop/VDD 1.0067 % (at most 1.5), 7.05 mV at u_slice0 (86.139, 62.686)
    drop/VSS 1.0716 % (at most 1.5), 7.5 mV at u_slice1 (251.883, 61.982)

The worst nodes lie in the slices, so the missing strap and the 0.675 um shift
moved the figure by hundredths of a percent.

A top run with ``--only power,ir`` counts a slice at its own run's power only
when that run was whole. The slice's run here was ``--only power`` (23.547 mW,
as in the record), so the first top run counted the slices at nothing
(2.95 mW, 0.65%) and was discarded. The figures above come from a scratch
copy of the toml, not committed, whose only addition is
``power.macro_mw.rdt_slice = 23.547``, so that each slice counts as a whole
run would count it (the total, 97.14 mW, equals the record's). A whole
sign-off run of the derivative's top was not made.
