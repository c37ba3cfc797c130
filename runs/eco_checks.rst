Release 1.2 checks on the ECO netlists
======================================

The register that holds ``DUP_RELEASE`` is the spare flip-flop ``spare_6_sdfh_0`` of the slice. It has no reset
pin, so its D logic carries the reset: a NOR2 of a copy of the slice's reset and an AO22 that holds the value or
takes the write. Its QN drives ``eco_dup_release_low``. The checks below cover the three ways in which that
register can go wrong without any other check noticing: the reset term missing, the register on a gated leaf, and
the release term acting with the bit clear. They read release 1.1's final netlists and the ECO slice's final
netlist, and are run by ``make eco-checks`` and ``make eco-checks-selftest`` (scripts/eco_checks.mk).

Reset runs
----------

The 1.1 reset bench sends only reason 0 packets, which never read the register, so it passed with the reset term
cut. We gave the bench two more tests. With ``+test=repeat`` each slice gets a new packet (PSN 1002, ``dist`` 2), a
duplicate of it and a stale packet (PSN 999) right after ``hdr_ready`` rises, before any ``ACK_CONTROL`` write. No
acknowledgment may leave in the next 1,000 cycles, and the four entries must then leave on their timeout. With
``+test=release`` each slice holds one entry, ``ACK_CONTROL`` is written with 1 on the idle block, and 50 cycles
later a duplicate on each entry must release it within 40 cycles with a count of 2. Both tests then run the 1.1
traffic, so every other figure of the 1.1 run is still checked.

The all-ones start needs care on the netlist. The kit's flip-flops have only QN, and their models store QN, so
starting every model register at 1 puts every register of the design at 0, and the copy with the reset cut then
passes. The netlist run therefore starts the models at 0, and the RTL run at 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Patched RTL
     - ECO netlists
     - Reset term cut
     - Register on the ``ACK_COUNT`` gated leaf
   * - repeat, unknown start
     - pass
     - pass
     - fails: control output unknown
     -
   * - repeat, all ones
     - pass
     - pass
     - fails: 8 early acknowledgments
     -
   * - repeat, random start (seeds 1 to 6)
     -
     - pass
     - fails on every seed (2 to 8 early acknowledgments)
     -
   * - release
     - pass
     - pass
     -
     - fails: 0 of 4 released

The random seeds with the reset cut were run once by hand and are not part of the self-test.

DUP_RELEASE held at 0
---------------------

The ECO slice netlist was proved equal to release 1.1's slice netlist, register by register, with ``scan_en`` held
at 0. In a copy of the ECO netlist the register is removed and ``eco_dup_release_low`` is held at 1, so that
``DUP_RELEASE`` reads 0. The same spare is removed from 1.1's netlist, where it is tied and drives nothing, and
both copies lose ``scan_out``, since the ECO stitched the register into a chain. The proof took 2 s on four threads.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Result
   * - ECO slice, register removed, ``DUP_RELEASE`` at 0
     - equal
   * - ECO slice, register left live
     - differs at the register and the count flags of all 21 entries
   * - ECO slice, entry 20's gate wired to entry 0's count flag
     - differs at entry 20's count flag
   * - ECO slice as in the first row, with a time limit of 1 s
     - no answer, which fails

Latency and scan shift
----------------------

The latency run of the patched bench on the top of 1.1 with the ECO slice gave the same figures as release 1.1.

.. list-table::
   :header-rows: 1

   * - Slice
     - 1.1 (cycles)
     - ECO (cycles)
   * - ``u_slice0``
     - 12
     - 12
   * - ``u_slice1``
     - 10
     - 10
   * - ``u_slice2``
     - 10
     - 10
   * - ``u_slice3``
     - 12
     - 12

Scan shift passed through every chain: the ECO slice alone has 4 chains of 1,656 to 1,658 flops (6,628 with the
taken spare), and the block 20 chains with 32,923 flops.

Not covered
-----------

The runs are without delays. Timing of the register's new paths is left to sign-off. The 1 s case relies on the
proof taking longer than that, which it does by about a second here; on a much faster machine it could end with an
answer and the self-test would then report it.
