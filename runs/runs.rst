.. ============================================================================
.. runs.rst  table of the runs that decided something
.. ============================================================================

====
Runs
====

Each run in the following table has a record of its own beside this file. WNS
and TNS are setup at the slow corner in the functional mode, hold is the worst
hold slack at the fast corner, and area is standard-cell area without taps or
macros. A dash marks a figure that the run did not produce.

=====  ======================  ========  ===========  ========  =========  ========  =====  ===========
Run    Stage reached           Commit    WNS (ps)     TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)
=====  ======================  ========  ===========  ========  =========  ========  =====  ===========
r01    synthesis               fd5247e   +1 (est.)    -         -          -         -      10,898
r02    placement               862cab4   +53.5        0.0       -          -         -      12,916
=====  ======================  ========  ===========  ========  =========  ========  =====  ===========
