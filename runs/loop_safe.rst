Distance-1 merge of a hot source with a moving dist
===================================================

Release 3.1 made the base jump in stage C and kept it out of the one-cycle
merge loop. Issue let a head merge at distance 1 only when its oldest PSN
``t = psn - dist`` equalled that of the request in R, or the request in R had
``dist`` 0 and ``t`` was its psn + 1. A sender's ``dist`` follows its
acknowledgments, so ``t`` moves, and with ``dist`` constant above 0 it moves
at every packet. Every such head waited a cycle and merged at distance 2. Once
the queue was full the slice took a header every second cycle. The bench's own
hot sources sent a constant ``t``, so no run showed it.

Release 3.1, on every slice of both products (bench case ``hot_dist``, run
alone on c7061d5):

::

   eight packets of a new source on slice 0: latencies 12 12 13 14 15 16 17 18
   hot source with dist 1 on slice 0: 500 headers per 1000 cycles
   hot source in the loop at ACK_COUNT 1 on slice 0: 499 headers per 1000 cycles
   hot source in the loop at ACK_COUNT 8 on slice 0: 889 headers per 1000 cycles

Forcing the check true brought the rate back and lost jumps that are needed
at distance 1, so the check has to tell exactly when none can follow.

Fix
---

The base that the request in R leaves is computed in U two cycles after the
head issues, so issue cannot compare against it. Each request now carries two
flags instead: ``dist`` 0, and whether it follows the request it merged onto
(psn equal or one above, ``t`` 0 to 2\ :sup:`22` - 1 above). Issue combines the
flags of R, C and U with U's own compare of psn and base into a covered flag
for the request in R, which says that the base it leaves lies 1 to
2\ :sup:`23` above its psn. A head that follows a covered request, or whose
``t`` is that request's psn + 1, or equals its ``t``, cannot jump
(doc/plan.rst, Slice pipeline, with the bounds). The window module gives its
psn-at-base compare as the U flag, so the loop takes no new logic.

A sender in order keeps the run covered, whatever ``dist`` it sends. After a
lost packet the run is not covered until a request of the source is at its
base in U, and a head then waits a cycle whenever ``t`` has moved.

Results
-------

The bench runs are those of ``make sim`` on b1ba15c; the cases are in
doc/test_plan.rst.

.. list-table::
   :header-rows: 1

   * - Figure, each slice
     - Release 3.1 (c7061d5)
     - b1ba15c
   * - eight packets of a new source, latencies (outer slices)
     - 12, 12, 13 to 18
     - 12 each
   * - headers per 1,000 cycles, ``dist`` 1
     - 500
     - 1,000
   * - headers per 1,000 cycles, sender in the loop, ``ACK_COUNT`` 1 / 8
     - 499 / 889
     - 1,000 / 1,000
   * - ``loop_jump`` (jump right behind a run), ``cum_psn``
     - 104, 105, 106
     - 104, 105, 106

Copies of b1ba15c's RTL with the covered flag of R, C or U forced high, or the
``dist`` 0 flag of C or U forced high, failed ``cases``; a copy with the whole
check forced true failed ``window`` and ``cases``.

Timing of the first layouts on b1ba15c, at the flow's final stage:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - ``rdt_slice_1g2``
     - +0.7
     - +8.2
     - ``scan_in[2]`` into its first flop behind three hold cells
   * - ``rdt_slice_wide``
     - +13.4
     - +8.8
     -
   * - ``plaster_rdt_1g2``, ECO stage on budget views
     - +0.6
     - +8.0
     -
   * - ``plaster_rdt_wide``, ECO stage on budget views
     - -9.6
     - +8.1
     - slice ``scan_out`` budget to the top's port, the top's share only

The issue logic is in none of the worst paths. Sign-off (``--only
slack,electrical``) passed all four levels: slices +0.5 / +5.5 ps and
+16.3 / +5.7 ps, tops +23.7 / +6.4 ps and +26.7 / +6.8 ps (setup / hold). The
derivative's top reads its scan outputs from the slice's real view there.

Slice budgets of the 32-SRAM product
------------------------------------

``make port-budgets`` on that layout failed one group: the top used 600.8 ps
of the 600 ps scan-out budget in ``u_slice3``, with the slice at +67 ps. The
budgets that the check derives again (doc/port_budgets.rst) were taken for the
groups that had moved to an edge:

.. list-table::
   :header-rows: 1

   * - Group
     - Before
     - After
     - Cause
   * - scan out, setup
     - 600
     - 620
     - the top at -0.8 ps, the slice at +67 ps
   * - scan in, setup
     - 550
     - 540
     - the slice's first flop of chain 0 at -2.6 ps behind hold cells that the
       ECO's hold repair put in before the wires moved (+20 ps of hold at FF)
   * - pass-through to spine data out, hold
     - -40
     - -35
     - the slice at -0.2 and -0.6 ps in ``u_slice1`` and ``u_slice2``, the top at
       +24 ps

With the three budgets the 32-SRAM slice reached +4.6 ps of setup at the
flow's final stage (worst ``ack_data[41]``, whose budget pairs with the spine
input of the next slice) and ``make port-budgets`` reported 0 failed. Sign-off
``--only slack,electrical`` read +2.6 / +7.4 ps for the slice and
+24.7 / +6.5 ps for its top. The derivative's budgets were left as they were;
its ``make wide-port-budgets`` reported 0 failed on the layouts above.
