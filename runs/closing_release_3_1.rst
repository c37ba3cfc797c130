Closing runs of release 3.1
===========================

Release 3.1 lays both products out again on one slice RTL with the base jump, row forwarding and pressure count
(runs/slice_repairs.rst). Its record comes from one fresh clone of the repository, alone in a new folder, with
build/ a link to an empty folder and FLOW_HOME at the machine's install.

First run, at b2b345f
---------------------

``make -j2 signoff SIGNOFF_ARGS=--record`` built both products and signed off both slices. Both tops failed one
item of the clocks check: two 24 ps pads in front of the ack_ready clock gate had put the 128 acknowledgment
port registers behind it over the port skew limit. The run was stopped after the tops' reports.

.. code-block:: text

   SIGNOFF PASS rdt_slice_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rdt_slice_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
           note: survivor 95 (control): rtl/rdt_slice_coalesce.sv:189: u_coalesce.g_entry[11].count[6] stuck at 0
   FAIL  clocks       9 of 10 items passed, 878 s
           fail port_skew/func/SS/clk: 0.051445 ns (at most 0.0416), u_spine.u_ack.ack_data[0]$_DFF_P_/CLK at 0.4423, mean 0.3909
   FAIL  clocks       8 of 10 items passed, 1040 s
           fail port_skew/func/SS/clk: 0.055118 ns (at most 0.0416), u_spine.u_ack.ack_data[119]$_DFF_P_/CLK at 0.4862, mean 0.4311

Second run, at 6be82b5
----------------------

6be82b5 changes only the tops' clock tree stage: one BUFx4 pad in the 32-SRAM product, one HB1xp67 in the
derivative. The clone was pulled to it with its slice rows of runs/signoff.csv kept, ``make -j2 signoff-build
signoff-wide-build`` rebuilt the tops from the clock tree on (no slice stage reran), and
``make -j2 signoff SIGNOFF_ARGS=--record -o signoff-rdt_slice_1g2 -o signoff-rdt_slice_wide`` signed off both
tops against the kept slice runs and then ran both products' own checks, in 47 minutes. It ended with exit 0.

.. code-block:: text

   SIGNOFF PASS plaster_rdt_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS plaster_rdt_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
           note: survivor 15 (all): rtl/rdt_spine_arbiter.sv:23: u_spine.u_verdict.u_arbiter.upper_mask[3] inverted
           note: survivor 111 (control): rtl/rdt_sram_256x64.sv:18: u_slice2.u_pipeline.g_way[2].u_tag.chip_enable stuck at 1
   PASS latency
   PASS timer
   PASS VDD drop 7.36 mV, 1.052 % of 0.70 V (limit 1.5 %)      (32-SRAM top, slice power map)
   PASS VDD drop 6.41 mV, 0.916 % of 0.70 V (limit 1.5 %)      (derivative)

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ps)
     - IR
     - Power (mW)
   * - ``rdt_slice_1g2``
     - +2.7 / +4.3
     - 0.92%
     - 26.22
   * - ``plaster_rdt_1g2``
     - +21.4 / +6.7
     - 1.12%
     - 107.9
   * - ``rdt_slice_wide``
     - +18.1 / +7.6
     - 0.38%
     - 24.03
   * - ``plaster_rdt_wide``
     - +32.4 / +7.0
     - 1.02%
     - 99.2

The final DEF and GDS of all four levels in the clone equal the working tree's byte for byte:

.. code-block:: text

   f9f84ab3e4e6c362e02f89fa44ccda37  build/rdt_slice/final/rdt_slice.def
   f9040086de57a0c894266b0fb8782fce  build/rdt_slice/final/rdt_slice.gds
   b99cd6b260d0ee80e81215e193d7482c  build/plaster_rdt/final/plaster_rdt.def
   a79ba75e96042ebf44ef1f655f387545  build/plaster_rdt/final/plaster_rdt.gds
   ab653dae7dbec42078e35da16f7629e7  build/wide/out/rdt_slice/final/rdt_slice.def
   e04a05f66c0fb04d6db7a11bb939388e  build/wide/out/rdt_slice/final/rdt_slice.gds
   02377ae7753e066ec7c72a15ecf73a92  build/wide/out/plaster_rdt/final/plaster_rdt.def
   e520662ed14a3703aa75e86da0e58098  build/wide/out/plaster_rdt/final/plaster_rdt.gds

Not run
-------

- A ``make signoff`` without ``--record`` that would judge the committed record, and the ``--release`` runs.
- ``make handoff``: the hand-off folders were not written for 3.1.
- The whole record is not from one uninterrupted ``make signoff``: the tops' runs came after a commit that left
  every slice input unchanged, in the same clone.
