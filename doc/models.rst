Protocol models
===============

The receive window, duplicate and acknowledgment rules of the slice, and the
slice pipeline that applies them, are checked in two Murphi models in
``model/murphi/``. ``rdt_window.m`` holds the messages between one sender and
one receiver context. ``rdt_pipeline.m`` holds the slice pipeline cycle by
cycle with its tables. Both are written from the plan and the interface, at
the smallest size at which requests collide, and neither reads the RTL.

``make model`` translates each model with rumur, compiles the checker with
``-O2 -mcx16``, runs it on four threads and fails when a model reports an
error or runs past five minutes. It runs outside CI. Its logs are in
``build/model/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``rdt_window``
     - 4,623,263
     - 37,606,237
     - 66 s
     - no error
   * - ``rdt_pipeline``
     - 3,411,568
     - 50,398,418
     - 157 s
     - no error

The times are for four threads on the shared build machine and move with its
load.

Window model
------------

The model holds one sender, a network that loses and reorders packets one
way and acknowledgments the other, and one receiver context with its
coalescing entry. The sender sends new PSNs within its window, resends any
unacknowledged PSN at any time with ``dist`` measured from its oldest
unacknowledged PSN, and moves that PSN up on every cumulative acknowledgment
ahead of it. It ignores the selective map, since an eviction revokes it.
Another source's miss is an event that evicts the context and releases its
entry with the evicted context's figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Slice
   * - PSN modulus
     - 16 (inside 0 to 3, beyond 4 to 7, stale 8 to 15)
     - 2\ :sup:`24`
   * - Receive bitmap
     - 4, circular by PSN modulo 4
     - 128, circular by PSN modulo 128
   * - Selective map
     - 2 bits
     - 64 bits
   * - Sender window (``dist``)
     - 3 (0 to 2)
     - up to 128 (0 to 127)
   * - Packets
     - 4, first PSN 14, so the run crosses the wrap
     - unbounded
   * - Network
     - 3 packets and 2 acknowledgments in flight
     -
   * - ``ACK_COUNT``
     - 2, count saturating at 3
     - 8, count saturating at 255
   * - Evictions
     - at most one per run
     - any

The model checks that:

- no PSN is delivered twice while its context stays held;
- every PSN below a released ``cum_psn`` was delivered, and every selective
  bit names a PSN that was sent and received in the current context;
- ``cum_psn`` never goes back while the context stays held;
- no acknowledgment is ahead of the PSNs sent;
- no packet lands beyond the window, since the sender keeps its window;
- a packet that starts or jumps the base is judged inside the window, so one
  whose bit is already set is a duplicate and never stale;
- from every state the sender can still get every packet acknowledged, so
  loss, eviction and a lost acknowledgment never stall the source. A stale
  packet refreshes the entry, so a lost acknowledgment is repaired when the
  sender resends.

It leaves out other sources, the coalescing of several sources into one
table, pressure release, and the timer value, since a timeout may release
the entry in any state.

Pipeline model
--------------

The model advances the slice one clock per rule. The inputs of each cycle are
chosen freely: a request or none, the PSN and ``dist`` of key 0, whether the
entry held longest times out, and whether the spine takes the acknowledgment
in its FIFO. The stages follow the plan.

- Q holds the head of a one-entry queue. The newest request of its set in R,
  C or U decides, as in the plan: the same key merges (at distance 1 only
  under the rule below), another key in C gives a row-forward read
  when no request of the head's key is in U, and another key in R or U makes
  the head wait. A reading request waits for a free read slot, and every
  request waits while no coalescing entry can be reserved.
- R reads the set row (tags, ages and bitmaps of both ways) from a
  single-port SRAM unless the request is merged.
- C carries the row. A row-forward read replaces the line of W's way, and
  the ages of the other ways, with those of the W register.
- U selects the way, applies the jump, judge and slide, updates the ages and
  gives the verdict. In the one-cycle merge loop it applies no jump.
- W writes the row back if it is the last request of its key in flight, and
  updates or takes the coalescing entry.

A merged request reads nothing. It takes the newest copy of the row from the
W register, which holds the U output of the request ahead of it. The copy is
taken at R for a merge at distance 3, at C for distance 2, and at U for
distance 1 (the one-cycle merge loop). The write-slot scoreboard has four
slots, one per stage from R to W. An issued request claims the slot four
cycles ahead, and a merged request clears the slot of the request it merges
with.

The one-cycle loop applies no jump, so the head merges at distance 1 only
when it is loop-safe, with the covered and follows flags of the plan
(Pipeline) scaled to the model's modulus: a covered request leaves the base
1 to 8 above its ``psn``, and a head follows when its ``t`` lies 0 to 3
above. Each request carries its ``dist`` and its follows flag from issue. W
carries the covered flag that U found, and C holds it one cycle longer for a
merge at distance 3. Issue combines the flags of R, C and U in every cycle.
A head that is not loop-safe waits a cycle and merges at distance 2.

The coalescing table has two entries of key, way, count and age order, and
the acknowledgment FIFO in the spine has one entry and one credit, returned
one cycle after the spine takes the acknowledgment.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Slice
   * - Sets and ways
     - 2 sets of 2 ways
     - 256 sets of 4 ways
   * - Keys
     - keys 0 to 2 in set 0, key 3 in set 1
     - 2\ :sup:`32`
   * - PSNs
     - modulus 16, window 2, PSN 0, 1 or 8 with ``dist`` 0 or 1 for key 0,
       PSN 0 with ``dist`` 0 for keys 1 to 3
     - modulus 2\ :sup:`24`, window 128, ``dist`` 0 to 127
   * - Jump and follow bounds
     - 8 and 4
     - 2\ :sup:`23` and 2\ :sup:`22`
   * - Request queue
     - 1 entry
     - 8 entries
   * - Coalescing table
     - 2 entries, ``ACK_COUNT`` 2, count saturating at 2
     - 16 entries
   * - Acknowledgment FIFO
     - 1 entry, 1 credit
     - 8 entries, 8 credits

Two sets of two ways are enough for requests to collide. Three keys in one
set make it overflow and evict, and the key of the other set takes SRAM slots
without the interlock. Only key 0 moves its window and chooses its ``dist``,
because the merge and interlock rules do not depend on which key carries the
data.

The window of 2 allows ``dist`` 0 or 1, so from a request to the head that
follows it ``t`` rises by -1 to 2. The modulus is 16, with 8 for the jump and
4 for the follow bound. The plan's argument for the loop-safe rule carries
over. Behind a covered request, the base that it leaves lies 0 to 9 above
the head's ``t`` by the PSNs, and -4 to 8 above it by the oldest PSNs. Since
9 is below 16 - 4, the two meet only in 0 to 8, and the head does not jump.
With a modulus of 8 the argument would still hold (5 is below 8 - 2), but a
follow bound of 2 would reject a ``t`` two above, which the slice's bound
admits. At 16 the bound rejects only a ``t`` below that of the request
ahead, as the slice's does for any ``dist``.

Key 0 sends PSN 0, 1 and 8. PSN 8 lies half the modulus from 0, so a base
can stand exactly half the modulus above a packet, which is then stale, and
a jump can span half the modulus less one. The follow bound matters only
with such a PSN: with PSN 0 to 2 instead, the copy of the model without the
bound passes (3,133,160 states). The verdicts are deliver, duplicate and
stale.

Two reductions keep the run inside five minutes on four threads. Keys 1 to
3 carry ``dist`` 0, because with ``dist`` on every key and PSN 0 to 2 the run
had 6.1 million states explored and 1.8 million queued when it was stopped.
Key 0 has three PSNs, because PSN 0, 1, 2 and 8 did not finish in 300 s
(5.7 million states).

A sequential reference in the same model holds its own copy of the tables
and takes each request, one at a time and in order, when the request reaches
U. The model checks that:

- no cycle both reads and writes the SRAM, and the scoreboard agrees with the
  write-back in every cycle;
- the verdict and the whole set row after each request equal the
  reference's, and the SRAM equals the reference whenever the pipeline is
  empty;
- an entry is only ever updated by requests of its own key (DR-3);
- a request that needs a new entry always finds one without taking another
  request's reservation, and outstanding reservations never exceed the free
  entries;
- the acknowledgment FIFO never overruns;
- a queue head loses at most one cycle to its set while it could read and
  reserve an entry, so two sources of one set alternate at one header every
  second cycle (the rate of new contexts);
- a head that follows the request of its key in R while that request is
  covered merges at distance 1 and does not wait (the rate of a hot source
  whose ``dist`` stays constant or follows its acknowledgments);
- nothing deadlocks. From any state the model may start a drain with no new
  requests, an always-ready transmit scheduler and timeouts in every cycle.
  The drain inputs are fixed, so a drain that does not empty the pipeline
  and the table repeats a state, which the checker reports as a deadlock.

It leaves out configuration writes, the verdict path and its FIFO, the
request credits, reset and the table clear, the pass-through, the
acknowledgment figures in the entries (the row is checked at U instead), and
the value of the timer.

Decisions
---------

The models use these rules. The plan and the interface left them open,
except the first, which the interface states.

- On a hit the base jumps to ``t`` when ``t`` lies above it by less than
  half the modulus, and the bits it passes are cleared. The packet is then
  judged, and the base slides over every received PSN last (interface,
  Source contexts). Judging before the slide makes a packet whose bit is set
  a duplicate, not stale. This is the rule of M-1.
- A hit rewrites the age fields of every way of its set, not only a new
  context, because every packet makes its context the most recently used.
  The write-back therefore writes the whole row.
- Only the last request of a merged run writes back. W decides this as no
  request of the same key in R, C or U.
- Every issued packet request reserves an entry. U returns the reservation
  when its context already has an entry, and W returns it when W updates an
  existing entry. A request whose entry is released in the cycle it reaches
  W takes a free entry, which is safe because the released entry is free at
  the end of that cycle.
- One entry leaves per cycle, and only with a credit. Among the entries due,
  the one held longest goes first. An entry released in a cycle takes no
  update in that cycle.
- Every entry has the same timeout from the cycle it was taken, so the entry
  held longest is the only one that can time out.
- Pressure release applies when the head of the queue cannot reserve an
  entry, and it releases the entry held longest. The slice releases early
  while more than ``COALESCE_ENTRIES`` - 6 entries were held at the end of
  the cycle before (interface, Acknowledgment coalescing). With the model's
  two entries that threshold would hold all the time, so the model keeps
  only the case the rule exists for, a queue head that can't reserve.
- An eviction detaches the victim's entry at the W stage of the evicting
  request, before that request looks up its own entry.

Counterexamples
---------------

Keys A, B, C, D and E below fall in one set of one slice, and "evict A"
means one packet from each of B to E, so that E evicts A.

.. list-table::
   :header-rows: 1

   * - Id
     - Model trace
     - Outcome
     - Testbench case
   * - M-1
     - PSN 14 is delivered, and a resend of 15 goes out with ``dist`` 1
       while the sender still waits for 14. The acknowledgment of 14
       arrives, and the context is evicted. The late copy of 15 rebuilds
       the context at base 14, a PSN that the sender will never send again.
     - Without a jump on a hit the source stalls for good (the liveness
       check fails after 4,186,437 states). With the jump, judge and slide
       of the interface the model passes.
     - A psn 100 ``dist`` 0 and psn 101 ``dist`` 1, evict A, A psn 101
       ``dist`` 1 (delivered, base 100), A psn 102 ``dist`` 0. Psn 102 jumps
       the base to 102, is delivered, and the acknowledgment carries
       ``cum_psn`` 103 (100 without the jump).
   * - M-2
     - PSN 14 is delivered and the context evicted. A resend of 14, sent
       before the acknowledgment arrived, rebuilds the context.
     - PSN 14 is delivered a second time. No receiver rule can prevent this,
       because the eviction discarded the context, so delivery is exactly
       once only while the context stays held. The model checks that form.
     - A psn 200 ``dist`` 0, evict A, A psn 200 ``dist`` 0. Both are
       delivered (reason 0). Without the eviction the second is a duplicate.
   * - M-3
     - As M-2, with an acknowledgment of a later PSN released before the
       eviction.
     - ``cum_psn`` goes back after the eviction, as the interface allows.
       The model checks that it never goes back within one context.
     - A psn 300 and 301 with ``dist`` 0 and the entry released
       (``cum_psn`` 302), evict A, A psn 300 ``dist`` 0 (``cum_psn`` 301).
       The checker allows a lower ``cum_psn`` only after an eviction of
       that source.

The three testbench cases run in the bench's ``cases`` run.

No counterexample was found against the pipeline rules in the plan. Each
check was seen to fail on a copy of its model with one rule taken out or
changed. The state counts are from runs on one thread. The four rows of the
distance-1 rule are from the current model. The other pipeline rows were
measured on the model before it (modulus 8, ``dist`` 1 on every request)
and were not run again.

.. list-table::
   :header-rows: 1

   * - Pipeline rule taken out or changed
     - Check that failed
     - States
   * - write-slot scoreboard at issue (DR-2)
     - SRAM read and written in one cycle
     - 2,847
   * - only the last of a merged run writes back (DR-2)
     - scoreboard disagrees with the write-back
     - 2,525
   * - merges at distance 2 and 3, which read instead (DR-1)
     - scoreboard disagrees with the write-back
     - 2,389
   * - set interlock, so another key of the set reads at once (DR-1)
     - context differs from the reference, for keys 0 and 1 back to back
     - 3,291
   * - row forwarding at distance 1, behind another key in R
     - context differs from the reference, for keys 0 and 1 back to back
     - 3,291
   * - the condition of the merge at distance 1, so the head always merges
       behind its key in R
     - verdict differs from the reference, for key 0 with PSN 0 and then
       PSN 8 back to back, both with ``dist`` 0
     - 6,285
   * - the follow bound on ``t``
     - verdict differs from the reference. Key 0 is at base 0, PSN 8 with
       ``dist`` 0 is stale, and PSN 8 with ``dist`` 1 right behind takes the
       loop, where the reference jumps to 7
     - 339,420
   * - every request taken as covered
     - context differs from the reference, for key 0 with PSN 0 and
       ``dist`` 1 (base 15) and then PSN 0 with ``dist`` 0
     - 5,637
   * - the distance-1 rule before covered runs (equal ``t``, or ``dist`` 0
       in R and a ``t`` one above its ``psn``)
     - the hot-source rate check, for key 0 with PSN 0 ``dist`` 0, PSN 1
       ``dist`` 1 and PSN 1 ``dist`` 0 back to back
     - 677
   * - the ranks of a row-forward read
     - context differs from the reference
     - 148,261
   * - row forwarding, replaced by a wait for the write-back
     - the rate check, for key 1 behind key 0
     - 408
   * - reservation at issue, stop on a full table only (DR-3)
     - coalescing table overrun
     - 290,927

.. list-table::
   :header-rows: 1

   * - Window rule taken out or changed
     - Check that failed
     - States
   * - the jump on a hit
     - liveness, every packet acknowledged (M-1)
     - 4,186,437
   * - the clear of the bits that a jump passes
     - selective bit for a PSN never sent
     - 19,619
   * - the slide before the judge
     - packet stale or beyond right after its base jump
     - 1,890
   * - selective map shifted by one PSN
     - selective bit for a PSN not received
     - 65
   * - stale packets judged as beyond the window
     - packet beyond the window from a sender that keeps its window
     - 38

Open points
-----------

- With two coalescing entries, a context is never evicted while its own
  entry is held. Every request reserves an entry, so the third key of a set
  can only issue once pressure, a count or a timeout has released the entry
  held longest, and that is always the victim's. Taking the detach out
  changes nothing at this size (the same 3,411,568 states), so ``make model`` does not cover the detach
  of DR-3.
- With three entries the eviction is reached. We ran the pipeline model once,
  at modulus 8 with ``dist`` 1 on every request, with three entries and the
  inputs held to keys 0, 1 and 2 arriving in turn,
  no timeout and the scheduler never ready. It passes, and the copy without
  the detach fails with an entry that holds another source's
  acknowledgment. The full three-entry run did not finish in five minutes
  (8.8 million states after 227 s, stopped), so the general case rests on
  the testbench run of DR-3, in which ``ack_ready`` stays low until the
  tables fill and new sources follow, and on a larger run still to be
  made.
- Without pressure release no deadlock appears, because a timeout ends every
  hold. Pressure release only shortens the wait of a full table.
- ``dist`` reaches only 1, so the follow bound only ever rejects a ``t`` one
  lower (as in the table above). A larger ``dist`` needs a wider window, and
  a modulus of 32 so that the bound still admits every ``t`` above, which we
  did not run.
- A request of keys 1 to 3 never starts with a jump, since it carries
  ``dist`` 0. The interlock and the row forwarding do not look at ``t``.
- A row-forward read also waits while a request of the head's key is in U.
  In the model that request always holds the read slot, so taking the
  condition out changes nothing (the same 3,411,568 states), and the model
  does not cover it on its own.
