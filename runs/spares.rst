Spare cells at both levels
==========================

We added spare cell clusters to the slice and to the spine for later
metal-only changes (doc/integration.rst, Spare cells). Both levels were built
from synthesis to GDS at commit 4610bc4, and the slice was also built from
commit 1fc74e8, without spares, in the same session and from the same
synthesized netlist, to compare.

The place stage reported::

   slice: spare cells: 256 in 16 clusters, with 48 ties
   top:   spare cells: 160 in 10 clusters, with 30 ties

and ``make spares-table`` found every one of them in the final DEFs and
netlists with all inputs tied. Repair reports the 48 tie nets of the slice
as held and leaves them alone, since they are dont_touch.

The first version set dont_touch on each spare before tying its inputs, and
placement stopped with ODB-0369 (no connection to a dont_touch instance).
dont_touch is now set once the cluster is tied.

.. list-table::
   :header-rows: 1

   * - Slice
     - Without spares (1fc74e8)
     - With spares (4610bc4)
   * - Standard cells, final
     - 25,278
     - 25,429
   * - Standard-cell area with taps (um2)
     - 4,435.3
     - 4,435.8, of which 28.5 are spares and ties
   * - Routed utilization (``make check-floorplan-routed``)
     - 53.44%
     - 53.44%
   * - Flow, SS setup WNS at the final stage (ps)
     - +118.6
     - +97.3
   * - Flow, FF hold WNS at the final stage (ps)
     - +10.3
     - +12.0
   * - Sign-off slack, setup and hold (ps)
     - not run on this build
     - +105.8, +11.7

The spares take 28.5 um2, or 0.12 points of the 24,068 um2 core, but repair
came out 28 um2 smaller in this run, so the routed utilization stayed at
53.44%, inside the band of 52 +- 2%. The worst setup path ends at
``u_pipeline.u_base[5]`` in both builds, and the 21 ps between them is
placement noise, not a path through a spare.

At the top the flow's final stage gave +153.4 ps of setup and +12.1 ps of
hold, and the spine region use at placement was 41.1%. Sign-off gave a cell
area of 3,318.3 um2 against 3,260 on the closing layouts of 421f5af, of
which 17.8 um2 are spares and ties. The top was not built without spares in
this session, so the rest of that difference is not attributed.

Checks on these layouts
-----------------------

- ``make equiv-slice-final equiv-top-final``: both EQUIVALENT (exit 0).
- ``make check-floorplan-routed``: 0 failed at both levels.
- ``make ci-early-rdt_slice ci-equiv-rdt_slice`` on the placed slice, which
  holds the spares from that stage on: SIGNOFF PARTIAL with lock, placement,
  exceptions, constrained and sdc passed, and EQUIVALENT.
- ``make scan-shift-slice scan-shift-top``: 4 and 20 chains pass, 6,627 of
  6,627 and 32,919 of 32,919 scan flops on a chain (the spare flops are
  counted apart). ``make scan-shift-selftest`` still fails all three broken
  copies, a functional flop left off a chain among them.
- ``signoff run ... --only structure,equiv,placement,routing,lvs,electrical``
  gave SIGNOFF PARTIAL with all 6 checks passed at both levels
  (build/signoff/rdt_slice.spares, build/signoff/plaster_rdt.spares).
- ``signoff run signoff/rdt_slice.toml --only constrained,clocks,slack``:
  all 3 passed, with 29,096 timed endpoints.
- ``signoff run signoff/rdt_slice.toml --only drc``: passed in 480 s, 0
  violations. The deck ran on 55 of the slice's 272 windows (the default
  draw), so not every cluster need lie in a window that it checked.

Not run on these layouts: the rest of sign-off at both levels (drc at the
top, gatesim, rtl, ir and power among them) and the own checks other than
those above (flat timing, timing models, routed latency, reset runs).
