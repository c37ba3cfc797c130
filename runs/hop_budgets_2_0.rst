Budget pairs on the hops between slices, release 2.0
====================================================

Cause
-----

A hop from an inner slice's station to its outer neighbour's own pin, or back,
passes an output budget at the driving pin and an input budget at the
receiving pin. Each of the two counts the other slice as outside, so two
slices that each just meet their budgets close the hop only if the pair adds
to at least 832 - 30 = 802 ps plus the channel for setup, and to at most the
8 ps hold uncertainty plus the channel for hold. Release 2.0's budgets were
derived group by group and never checked as pairs. On the release layouts
(rebuilt at 8763344, with the MD5 sums of 55f1195's DEF and GDS) the new pair
check of ``make port-budgets`` fails six hops:

::

    FAIL SS setup: hop pass-through to outer out -> acknowledgment credit does not close on its
         budgets: 325 + 415 ps against at least 803.8 ps, short by 63.8 ps at u_slice1 thru_outer_ack_credit
    FAIL SS setup: hop result data -> pass-through to spine in does not close on its budgets:
         385 + 295 ps against at least 802.2 ps, short by 122.2 ps at u_slice3 res_data[0]
    FAIL FF hold: hop result valid -> pass-through to spine in does not close on its budgets:
         10 + 0 ps against at most 8.0 ps, short by 2.0 ps at u_slice0 res_valid

with the acknowledgment data and request credit setup hops and the request
credit hold hop alike. Flat timing passed only because each slice used far
less than its budget.

Fix
---

We derived the pairs from the routed flat timing of the release layouts as the
derivative's were: the driving end 20 ps inside what its slice meets, the
receiving end the rest of the cycle with 10 ps over the widest channel
measured (2.0 ps), and no hold budget on these hops above 0 ps. The other
groups keep their figures. ``scripts/port_budgets.py`` now checks every
station pin against its neighbour's pin in both pairs of copies, and derives
the pairs by the same rule. The channel is the wire between the two slices'
cells and the difference of the copies' mean clock arrivals; a channel that
would loosen a pair counts as zero.

The 2.0 top now reads the slice's budget views after placement, as the
derivative's does. The runs below show why.

Runs
----

Each build was ``make signoff-build`` with 4 threads, followed by ``make
flat-timing`` (own extraction) and ``make port-budgets``.

.. list-table::
   :header-rows: 1

   * - Build
     - Top reads
     - Flat setup / hold (ps)
     - Top hold buffers
     - ``make port-budgets``
   * - release layouts, old budgets
     - slice's own views
     - +11.1 / +8.0
     - 876
     - 6 hops open
   * - new budgets
     - slice's own views
     - +14.2 / +8.1
     - 765
     - scan out not met at the top in ``u_slice2`` (600.1 against 600); 4 hops short
   * - new budgets
     - budget views
     - +10.4 / +7.3
     - 816
     - 0 failed

With its own views the rebuilt top put ``u_slice3``'s mean clock arrival
27.5 ps before ``u_slice2``'s at SS and 11.2 ps before at FF. The two hops
from ``u_slice2``'s stations into ``u_slice3`` then needed 830.2 ps against
the pair's 815 ps, and the ``res_valid`` and ``req_credit`` hold pairs fell
2.8 ps short. With the budget views the copies' arrivals lie within
3.3 ps at SS, every group is met in all four copies with a top margin of
+13.5 ps at least (scan in), and every pair closes.

Result
------

Pairs on paper against the channel of each layout, and the worst flat slack
of each hop over both pairs of copies (SS setup, FF hold). Flat timing names
a hop by bus, so valid and data share a row there.

.. list-table::
   :header-rows: 1

   * - Hop
     - Before: budgets (ps)
     - Before: pair margin
     - Before: flat slack
     - After: budgets (ps)
     - After: pair margin
     - After: flat slack
   * - station to outer request
     - 325 + 480
     - +1.0
     - +203.2 / +113.9
     - 390 + 425
     - +9.9
     - +308.1 / +102.9
   * - station to outer ``ack_credit``
     - 325 + 415
     - -63.8
     - +335.3 / +134.6
     - 390 + 425
     - +10.1
     - +384.0 / +109.2
   * - outer ``res_valid`` to station
     - 600 + 295, hold 10 + 0
     - +93.0, hold -2.0
     - +343.2 / +82.6
     - 640 + 275, hold 0 + 0
     - +113.0, hold +8.0
     - +297.4 / +109.7
   * - outer ``res_data`` to station
     - 385 + 295
     - -122.2
     - (with ``res_valid``)
     - 605 + 275
     - +78.0
     - (with ``res_valid``)
   * - outer ``ack_valid`` to station
     - 510 + 295
     - +3.0
     - +293.0 / +94.3
     - 615 + 275
     - +88.0
     - +257.4 / +87.3
   * - outer ``ack_data`` to station
     - 410 + 295
     - -97.3
     - (with ``ack_valid``)
     - 540 + 275
     - +13.0
     - (with ``ack_valid``)
   * - outer ``req_credit`` to station
     - 470 + 295, hold 10 + 0
     - -37.0, hold -2.0
     - +436.9 / +86.5
     - 640 + 275, hold 0 + 0
     - +113.0, hold +8.0
     - +393.5 / +124.2

On the new layouts (commit d69ab0b, slice DEF 6acf1cad..., top DEF
2db87b95..., the same after a rebuild of every stage):

- Sign-off ``--only sdc,slack,electrical`` of ``rdt_slice_1g2`` passed: setup
  +2.9 ps (SS, ``scan_in[2]`` to a tag register's scan input, a group whose
  budget did not change), hold +7.4 ps (FF), output setup +56.7 ps. The
  release slice had +4.0 and +7.9 ps.
- Sign-off ``--only slack,electrical`` of ``plaster_rdt_1g2`` passed: setup
  +23.8 ps, hold +7.1 ps (release: +23.0 and +7.5).
- The own checks passed on the new netlists: reset (RTL, netlist, six random
  starts each), scan shift (4 slice chains and 20 top chains, every flop),
  routed latency (12, 10, 10, 12 cycles), flat timing, timing views (largest
  bounds 4.7/2.3 ps slice, 7.3/3.6 ps top) and the timer run. ``ir-top`` could
  not run without a whole sign-off run of the slice and failed, as it must.
- ``make wide-port-budgets`` passes the new pair check on the derivative's
  layouts, whose budgets are unchanged: every pair closes with +19.5 ps of
  setup and +10.3 ps of hold at least.

Not run: whole sign-off runs of either level, the bench, and the top's IR
check of 2.0 on the new layout. The slice's setup margin fell by 1.1 ps on a
path that the budgets do not touch.
