.. ============================================================================
.. r09_crossing_skew.rst  crossing uncertainty and the rebuilt layout
.. ============================================================================

========================================
r09: Pin-to-pin skew at the crossings
========================================

The crossings between ``core_clk`` and ``csr_clk`` were timed with the two
pins taken as exactly aligned. The SoC divider stands between the pins, so
the channel owner needs the skew that the block tolerates in each direction.
A ``csr_clk`` pin that arrives late takes its lateness from the hold slack of
the paths from ``core_clk`` to ``csr_clk`` and from the setup slack of the
paths back. An early pin takes it from the other two.

Cause
=====

The new crossing report (``scripts/crossing_report.tcl``, ``make
crossing-report``) times the register-to-register paths of each direction at
SS and FF, once under the constraints and once with the specification's
uncertainty alone. On the layout of run r08, with sign-off's extraction and
the constraints of that run, it failed:

.. code-block:: text

   PASS  hold_core_clk_to_csr_clk   +16.7 ps at FF, u_urgent_pause_hold.event_out$_SDFF_PP0_/QN -> u_regfile.events[3]$_DFF_P_/D
   PASS  setup_csr_clk_to_core_clk  +81.4 ps at SS, u_regfile.cfg_starvation_limit[2]$_DFFE_PP_/QN -> g_queue[2].u_queue.any_cpu$_SDFF_PP0_/D
   FAIL  tolerance_csr_clk_late     16.7 ps, at least 20 ps
   PASS  tolerance_csr_clk_early    24.3 ps, at least 20 ps

A divider output 20 ps late at ``csr_clk`` would therefore have broken the
hold check of the event bits that the register file samples.

Fix
===

Commit ``3b22751`` gives every crossing, in both directions, 20 ps more
uncertainty than the clocks have: 55 ps for setup and 28 ps for hold. The
layout was rebuilt from synthesis with it (``make gds views`` at 8 threads,
6 minutes), and the hold repair of the route stage closed the crossings. The
RTL change of ``9805fc6`` (assertions only) gives the same netlist, sha256
equal before and after.

Results
=======

The partial run ``signoff run signoff/secchiara_dmc.toml --only
slack,electrical`` judged the rebuilt layout (final DEF md5 ``838dd6fd``) and
printed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1396 s
   PASS  slack        36 of 36 items passed, 1400 s
   figures: period_ns=1.25 setup_slack_ns=0.050637 hold_slack_ns=0.004067

The crossing and clock reports, on sign-off's extraction of that run,
printed:

.. code-block:: text

   PASS  setup_core_clk_to_csr_clk  +671.0 ps at SS
   PASS  hold_core_clk_to_csr_clk   +14.7 ps at FF
   PASS  setup_csr_clk_to_core_clk  +43.0 ps at SS
   PASS  hold_csr_clk_to_core_clk   +22.3 ps at FF
   PASS  tolerance_csr_clk_late     34.7 ps, at least 20 ps
   PASS  tolerance_csr_clk_early    42.3 ps, at least 20 ps
   PASS  insertion slow             median 278.4 ps, latest 317.6 ps, limit 350 ps
   PASS  macro-pins slow            20 pins at -2.0 to +11.7 ps from the register median, limit 80 ps
   PASS  hold-share                 3.35 % of 13761 um2 (macro inputs 0.16 %, scan shift 2.87 %, ports 0.26 %, other 0.06 %), limit 10 %

The following table compares the two layouts. Slack is sign-off's, and the
crossing figures are those of the crossing report.

=======================================  ==============  ==============
Figure                                   r08             r09
=======================================  ==============  ==============
Setup slack, SS                          +71.2 ps        +50.6 ps
Hold slack, FF                           +4.8 ps         +4.1 ps
Crossing hold, core_clk to csr_clk, FF   +16.7 ps        +14.7 ps
Crossing setup, csr_clk to core_clk, SS  +81.4 ps        +43.0 ps
Tolerated csr_clk lateness               16.7 ps         34.7 ps
Tolerated csr_clk earliness              24.3 ps         42.3 ps
Cells, routed                            88,502          88,810
Cell area                                13,739 um2      13,761 um2
Congested gcells after global route      453             941
Router markers                           0               0
=======================================  ==============  ==============

The worst setup path of the block is now a crossing, from the starvation
limit of the register file to the class queues, with the 20 ps of the
allowance inside its slack. Synthesis read the new constraints too, so the
placement differs from r08's and the congestion count after global routing
doubled, with no overflow and no router marker. The crossing slacks under
the constraints already hold the 20 ps, so the tolerances are 20 ps larger
than the crossing slacks. The crossing report was seen to fail on the layout
of r08 (above). Only slack and electrical were run here. The whole run
judges this layout later.
