.. ============================================================================
.. t08_release_1_3_trial.rst  placement trial of the release 1.3 hand-off
.. ============================================================================

================================================
t08: Placement trial of the release 1.3 hand-off
================================================

``make spares-handoff RUN=r28`` built the hand-off of the release 1.3 layout
(final DEF md5 ``29a1c5e6``, in a build folder of commit ``5f04f8d`` that
holds the same layout as record run r28), and ``make spares-trial`` placed
it in the stand-in parent, with the flat comparison reading the sign-off
parasitics of r28 (``SPARES_TRIAL_PARASITICS``). The trial passed 11 of 11:

.. code-block:: text

   trial: 1293 interface paths at ss, stand-in latency 294.7 ps late, 266.7 ps early
   PASS  setup at SS            0 of 1285 timed paths below 0
   PASS  hold at FF             0 of 1285 timed paths below 0
   PASS  port budgets           0 paths over their budget
   PASS  model at SS            largest difference +1.1 ps (output_max of be_cmd_addr[14]), tolerance 3 ps
   PASS  model at FF            largest difference +0.5 ps (output_max of be_wd_data[43]), tolerance 3 ps
   11 passed, 0 failed

``make reference-handoff`` built the 1.2 hand-off at commit ``004d985``, and
``make spares-compare-views`` found the LEF and the pin order of 1.3 equal
to those of 1.2 apart from comment lines, with the Liberty, netlist,
parasitics and chain table new (Secchiara-DMC Integration Notes, section
Release 1.3 views). The parent was not timed flat with its own clock tree
(``make spares-trial-flat`` was not run).
