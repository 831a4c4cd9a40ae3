.. ============================================================================
.. t03_release_trial.rst  placement trial of the release hand-off
.. ============================================================================

============================================
t03: Placement trial of the release hand-off
============================================

In the checkout and build folder of the release run r14 (commit
``472ced5``), ``make handoff RUN=r14`` wrote the hand-off folder (12 files
and the manifest, in 20 s), and ``make trial`` placed, routed and timed it
in the stand-in parent of run t02, in 11 s at 4 threads. The flat timing
came from sign-off's extraction of r14.

.. code-block:: text

   build/handoff: 12 files of run r14 at 472ced59b46a6a4eafb95833e71d6f2ee9307c9e
   PASS  router markers         0
   PASS  rule check             0 markers: none
   PASS  connectivity           1296 nets, 0 unconnected pins, 0 interface nets unchecked
   PASS  block pin layers       reached on M5, M7
   PASS  setup at SS            0 of 1285 timed paths below 0
   PASS  hold at FF             0 of 1285 timed paths below 0
   PASS  port budgets           0 paths over their budget
   PASS  checks alike at SS     0 port figures with a check on one side only []
   PASS  model at SS            largest difference +1.1 ps (output_max of be_cmd_addr[20]), tolerance 3 ps
   PASS  checks alike at FF     0 port figures with a check on one side only []
   PASS  model at FF            largest difference +0.5 ps (output_max of be_cmd_tag[0]), tolerance 3 ps
   11 passed, 0 failed

Every interface table line equals that of t02, which ran on the hand-off of
the same layout at ``9922d42``: the worst setup slack is +509.3 ps at SS
(back-end read return inputs), the worst hold slack +19.5 ps at FF (AXI4
read data outputs), and every parent delay lies within its budget. The
parent-side minimum delay of the back-end outputs is -8.2 ps, as in t02.
Eight unused inputs (``s_axi_wlast``, ``be_rd_tag[5:0]``, ``be_rd_last``)
have no check in the model or the flat block, as in t02.
