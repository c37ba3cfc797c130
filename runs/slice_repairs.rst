Base jump, row forwarding and pressure count in the slice
=========================================================

Three functional misses of release 2.0's slice were mended in one RTL change
that both products take (the derivative's pipeline is generated from 2.0's):

- A source stalled for good after a late copy rebuilt its evicted context
  below the sender's oldest unacknowledged PSN. A hit never used ``dist``,
  so nothing moved the base up to where the sender resends. A hit whose
  ``psn - dist`` lies above the base now moves the base there and clears the
  positions it passes; the packet is judged in that window, and the base
  then slides over received PSNs (doc/interface.rst, Source contexts).
- Pressure release read the ``held`` flags of the cycle, which still counted
  the entry released in it and not the entry taken, so it started a cycle
  late and released a second entry. It now counts the entries held at the
  end of the cycle.
- A request of another key whose set was in R, C or U waited for that
  request's write-back, so sources of one set alternated every fourth cycle.
  The newest request of the set now decides: another key issues when that
  request is in C, reads as usual and takes that request's ranks and way
  word from W (doc/plan.rst, Slice pipeline).

Where the jump is made
----------------------

The one-cycle merge loop of U had +29 ps after the clock tree and no room
for a 24-bit compare, so no request in the loop may jump. A request merges at
distance 1 only when its oldest PSN (``psn - dist``) equals that of the
request in R, or is one above it behind a packet with ``dist`` 0; either
leaves the base at or above the head's oldest PSN, so no jump can follow.
Other heads wait a cycle and merge at distance 2, where the jump is made in
C as for a read.

- A first version also held the merges at distance 2 and 3 to this check:
  the bench's workload fell to 988 headers per 1,000 cycles and the hot
  source to 980, against the goal of 995.
- A second compared ``psn`` and ``dist`` pairs for equality instead of the
  oldest PSN, so a resent PSN inside a train of constant oldest PSN waited
  twice: the coalescing reserve run's train of 64 took 84 cycles. The head's
  oldest PSN is now compared exactly, as ``head_dist + oldest == head_psn``
  checked by the carries the sum would need, which has constant depth.
- The clear of the passed positions was first applied at the window's input,
  one gate inside the loop. Flat timing of the 2.0 slice read the loop 11 ps
  worse than the slice alone (-3.7 ps); the bitmap of a request that jumps is
  now cleared before it is registered in U.

Routing of the 2.0 slice
------------------------

The 2.0 slice has each way's SRAM pair in its own column, with the lookup
spread over the channels beside the pin edges. The first two versions
routed badly there:

.. list-table::
   :header-rows: 1

   * - Version
     - Cells after synthesis
     - First-pass global route overflow (tracks)
     - SS setup after routing (ps)
   * - Release 2.0
     - 20,687
     - 17,757
     - -7.6 (ECO +0.2)
   * - Full passed mask for each way and copy, row muxed in C
     - 25,105
     - 35,717
     - -181.0, 1,379 router violations left
   * - Row and column codes, one expansion, row muxed in C
     - 23,394
     - 28,737
     - -154.3 (merge loop)
   * - Way word joined on the way to W (committed)
     - 23,364
     - 23,021
     - -9.7 (one scan input), ECO +6.3

The router's violations lay over the channels of ways 1 and 2. The second
version showed the cause: in C each way's channel took the four tag words of
W to build the forwarded row, about 350 wires from the W registers across
the macro columns. The lookup now only masks the hit in that way and takes
W's ranks. The way word, with its base, joins the row at the transfer from U
to W, from the copy of W held for distance-3 merges, and a request merged at
distance 1 takes that row with it. A bench run on that version first failed
because such a request kept the unjoined row; ``u_tags`` now loads the joined
row on a distance-1 merge.

Sign-off's slack check on the committed layouts (``--only
slack,electrical``, separate folders) gave, against release 2.0 and 3.0:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ps), before
     - Setup / hold (ps), now
   * - ``rdt_slice_1g2``
     - +4.0 / +7.9
     - +7.5 / +5.6
   * - ``rdt_slice_wide``
     - +42.1 / +6.9
     - +20.9 / +8.4
   * - ``plaster_rdt_1g2``
     - +23.0 / +7.5
     - +8.5 / +7.4
   * - ``plaster_rdt_wide``
     - +4.3 / +7.2
     - +5.7 / +6.9

These came before the 2.0 budget pairs were renewed and before the outline
moved; the closing figures are in the README.

Outline and the 2.0 slice's ECO
-------------------------------

The new RTL added 3% of cell area, and CI's floorplan check failed on the
placed 2.0 slice at 54.57% of the release 3.0 core (target 52% +-2). Both
slices were set again at the floorplan's own 52% measure. The derivative's
core of 157.14 um square put the inner slice's east edge at x = 335.92 um on
the spine's M6 straps, and the top's ECO left 20 M6 spacing violations there;
it takes 2.0's core width instead. The routed 2.0 slice then stood at 54.18%,
and four more rows brought it to 53.94% (doc/plan.rst, RTL freeze).

With the wider tops ack_ready missed the output clock gate by 27 ps in the
derivative: the gate is a sink high in the spine's tree, about 145 ps before
the registers whose mean arrival its budget counts from. Two pads in front of
its clock pin gave sign-off +19.8 ps there. With them the 2.0 top's outputs
of the same gate read -3.7 ps in flat timing, which took its reference from
every register; flat timing now takes it from the top's own registers, as
sign-off and the derivative do, and the 2.0 top's 30 ps hold padding of its
outputs is gone with that.

The 2.0 slice's ECO now repairs whenever setup is under 15 ps, and slew with
15% of each limit in hand, including the scan enable's tree. Sign-off read
seven scan enables at up to 361 ps against 320, fed by a BUFx2 over 122 um,
where the flow read 196 ps; the ECO first sizes every weak buffer that drives
scan enables to BUFx6f (6 of them), and sign-off's electrical check passes.

Tests
-----

Each miss has a bench case at the ports of ``plaster_rdt`` on every slice
(doc/test_plan.rst). All three fail on release 2.0's RTL and pass now, with
the same figures on all four slices and in both products:

.. list-table::
   :header-rows: 1

   * - Case (bench run)
     - Release 2.0 RTL
     - Now
   * - Late copy (``cases``): PSNs the sender got out, last ``cum_psn`` of A
     - 102 to 229, then resends; 100, and 228 and 229 dropped beyond
     - 102 to 401; 402, none dropped
   * - Pressure count (``review``): early releases after 16 to 21 sources
     - 2 2 4 4 6 6
     - 1 2 3 4 5 6
   * - Set rate (``hazards``): headers per 1,000 cycles, 2, 4, 3 (two in one
       set) and 8 sources
     - 250, 250, 333, 250
     - 500, 500, 500, 500

The reference model takes the jump rule, and both Murphi models follow the
rules as built (doc/models.rst). Since ``dist`` is at most 127, no packet is
beyond its context's window after the jump, so reason 3 no longer occurs; the
window's beyond branch is dead logic that we kept, because it costs a few
gates off the loop and the interface still defines the reason.
