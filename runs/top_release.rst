Top release run
===============

``signoff run signoff/plaster_rdt.toml --release -j 4`` ran on the closing
layouts (built from commit 90cb570 in a clean clone, with the configuration of
commit 7ac1e3c, whose only change under signoff/ is the pending row's text).
It took 1 h 37 min and ended:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1669 s
           fail drop/VDD: 2.0586 % (at most 1.5), 14.4 mV at u_slice2 (461.961, 65.226) [open: tool: ...]
           fail drop/VSS: 2.086 % (at most 1.5), 14.6 mV at u_slice1 (250.425, 64.842) [open: tool: ...]
   PASS  drc
   PASS  levels
   SIGNOFF FAIL plaster_rdt (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the pending tool item fails the run, as it must, and
no other check fails. Every other check of the top passes with the figures of
the closing run (setup +146.1 ps, hold +10.5 ps, power 118.5 mW). Release 1.0
therefore waits on the top's IR item alone (runs/top_ir_retry.rst).
