Slice clock gates for release 1.1
=================================

Release 1.0 drew 29.07 mW a slice, 22.64 mW of it in the eight SRAMs, whose
view charges every clock edge whether the macro is enabled or not. We gated
each SRAM's clock with its chip enable, and then tried gates on every
pipeline and station bank that loads only behind a valid. Each run below is
the slice flow from synthesis to the final database with the ECO stage, on
the working tree between commits 1fc74e8 and ad206fc; none of the trials is
kept in a commit. The figures are the flow's own (setup at SS, hold at FF)
and the floorplan check's utilization, with hold cells counted in the final
DEF (``HB*`` cells).

.. list-table::
   :header-rows: 1

   * - Run
     - Gated banks
     - Hold cells
     - On SRAM inputs
     - Utilization
     - Setup (ps)
   * - release 1.0 (421f5af)
     - none but the queue, coalescing and configuration banks
     - 2,148
     - 835
     - 53.4%
     - +118.6
   * - every bank, SRAM gate one level up
     - SRAMs, C, forwarding, U (four banks), W (two), stations
     - 3,239
     - 700
     - 53.90% (core 24,034 um2)
     - +90.1
   * - the same, SRAM gate two levels up
     - as above
     - 3,131
     - 914
     - 53.88%
     - +81.1
   * - no hold repair at the tree
     - as above
     - 2,915
     - 693
     - 53.84%
     - +110.1
   * - W and forwarding tags back on the tree
     - as above but two
     - 3,018
     -
     - 53.82%
     - +105.4
   * - every bank, release 1.0 core
     - as in the second row
     - 3,588
     - 951
     - 53.98% (core 24,068 um2)
     - +83.7
   * - kept: SRAMs, U window and mask, stations
     - eight SRAMs, two U banks, six stations
     - 1,678
     - 210
     - 53.24%
     - +99.2
   * - the same with spare cells (commit 4368c57)
     - as above
     - 3,557
     - 436
     - 54.12%
     - +40.2
   * - kept, port-fed stations ungated (dc91f23)
     - eight SRAMs, two U banks, result and acknowledgment words
     - 1,378
     -
     - 53.29%
     - +111.6

With the spare cells placed, the four station gates enabled from port valids
(``req_valid`` and the three pass-through valids) got branches 75 to 80 ps
later than the registers' mean at FF (``thru_outer_req_data`` 239.7 ps
against about 160), because the tree builder delayed them for the enables'
setup from the ports. Port data then arrives with a hold budget of 0 ps, and
each of those bits needed delay cells (358 on ``thru_spine_ack_data`` alone).
Those four gates were taken out in dc91f23.

Two runs changed only a setting and are left out of the table: the SRAM gate
three levels up (2,997 hold cells) and a hold margin of 5 ps at global route
(2,944). ``-clone_clock_gates`` on the tree builder changed nothing.

Where the hold cells came from
------------------------------

With every bank gated, the extra hold cells sat on register copies without
logic between them: 230 to 285 on ``w_tags`` (copied from ``u_tags``), 66
to 161 on ``c_forward_tags``, about 175 on the coalescing table's keys
(loaded from ``w_key``), and some 100 on the C stage. The two banks of such a
copy clock within a few ps of each other at FF (``u_tags`` 160.0 ps and
``w_tags`` 161.2 ps on average in the sixth run), but their clocks part at
two different gates, so the timer credits no common path and the copy pays
the clock's derates on both branches. A one-cell path of 44 ps then misses
the hold margin, and so does almost every bit. The gates of the W, forwarding
and C banks were each such a copy at one end or both, and taking only two of
them out did not help. Only the banks that load through logic (the U window
and mask banks) and the result and acknowledgment words kept their gates.

The SRAM clock gate is fed two buffer levels above the leaf buffer nearest
the macro's clock pin, with a copy of that buffer behind it. On the kept
layout the macros are clocked 8 to 37 ps ahead of the registers' mean at FF
(120 to 150 ps against 157 ps) and 20 to 55 ps ahead at SS, so their 50 ps
input hold took 210 delay cells where release 1.0 took 835.

Every trial gave the core from the synthesized area, and the later ones from
the 1.0 outline. The flow now holds the 1.0 core (``CORE_SIZE``), since the
top places the slice by its outline.

Power
-----

Sign-off's power check (``signoff run ... --only power,ir``, own output
folders) on two of the layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Slice power, workload (mW)
     - SRAMs (mW)
     - Registers (mW)
     - Clock buffers (mW)
   * - release 1.0
     - 29.07
     - 22.64
     - 3.86
     - 2.02
   * - every bank gated
     - 6.20
     - 3.11
     - 1.48
     - 1.12
   * - kept gates
     - 8.14
     - 3.11
     - 2.87
     - 1.63

The register and clock buffer columns are sums over the instance table
(flops, and buffers on clock nets). Gating every bank would have saved 2.0 mW
more a slice, 8 mW for the block, against a target that the kept gates meet
with 40 mW to spare (doc/power.rst).

Not checked
-----------

The trials ran the flow only; sign-off judged the power of two of them and
none of them whole. Their layouts were not kept.
