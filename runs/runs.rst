.. ============================================================================
.. runs.rst  table of the runs that decided something
.. ============================================================================

====
Runs
====

Each run in the following table has a record of its own beside this file. WNS
and TNS are setup at the slow corner in the functional mode, hold is the worst
hold slack at the fast corner, and area is standard-cell area without taps or
macros. A dash marks a figure that the run did not produce. The slack of r03
is sign-off's; that of r04 to r06 is the flow's own after extraction, and
the DRC column counts the router's markers.

=====  ======================  ========  ===========  ========  =========  ========  =====  ===========
Run    Stage reached           Commit    WNS (ps)     TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)
=====  ======================  ========  ===========  ========  =========  ========  =====  ===========
r01    synthesis               fd5247e   +1 (est.)    -         -          -         -      10,898
r02    placement               862cab4   +53.5        0.0       -          -         -      12,916
r03    whole sign-off          390c234   +95.6        0.0       +6.1       0         27     13,710
r04    routing (flow only)     6e26883   +51.8        0.0       +6.2       0         0      13,793
r05    partial sign-off        37a093c   +61.0        0.0       +5.2       0         0      13,739
r06    partial sign-off (DRC)  3e87ffb   +61.6        0.0       +5.5       0         0      13,739
v01    bench, coverage,        3221736   -            -         -          -         -      -
       mutants
=====  ======================  ========  ===========  ========  =========  ========  =====  ===========
