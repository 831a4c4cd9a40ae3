.. ============================================================================
.. runs.rst  table of the runs that decided something
.. ============================================================================

====
Runs
====

Each run in the following table has a record of its own beside this file. WNS
and TNS are setup at the slow corner in the functional mode, hold is the worst
hold slack at the fast corner, and area is standard-cell area without taps or
macros. A dash marks a figure that the run did not produce. The slack of r03,
r07 to r09 and r13 is sign-off's; that of r04 to r06 is the flow's own after
extraction. The DRC column counts the router's markers, in the parent's
routing for t01.

=====  ======================  ========  ===========  ========  =========  ========  =====  ===========
Run    Stage reached           Commit    WNS (ps)     TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)
=====  ======================  ========  ===========  ========  =========  ========  =====  ===========
r01    synthesis               fd5247e   +1 (est.)    -         -          -         -      10,898
r02    placement               862cab4   +53.5        0.0       -          -         -      12,916
r03    whole sign-off          390c234   +95.6        0.0       +6.1       0         27     13,710
r04    routing (flow only)     6e26883   +51.8        0.0       +6.2       0         0      13,793
r05    partial sign-off        37a093c   +61.0        0.0       +5.2       0         0      13,739
r06    partial sign-off (DRC)  3e87ffb   +61.6        0.0       +5.5       0         0      13,739
r07    whole sign-off, PASS    535b516   +71.2        0.0       +4.8       0         0      13,739
r08    whole sign-off, PASS    ae9c26d   +71.2        0.0       +4.8       0         0      13,739
v01    bench, coverage,        3221736   -            -         -          -         -      -
       mutants
v02    bench, coverage,        6f9882a   -            -         -          -         -      -
       mutants
r09    partial sign-off        3b22751   +50.6        0.0       +4.1       0         0      13,761
       (slack), crossings
t01    placement trial of      3d023a4   -            -         -          -         0      -
       r08's views, 8 of 11
v03    random-start RTL        9805fc6   -            -         -          -         -      -
       simulation
v04    mutant proofs, no       06c72ac   -            -         -          -         -      -
       answer
v05    floorplan check of      1907c16   -            -         -          -         -      -
       the pin table
r11    none: record and        9922d42   -            -         -          -         -      -
       release flags refused
r12    record run, cut off     9922d42   -            -         -          -         -      -
       before a verdict
t02    placement trial of      9922d42   -            -         -          -         0      -
       r12's hand-off, 11/11
r13    whole sign-off, PASS,   1312549   +50.6        0.0       +4.1       0         0      13,761
       record
r10    DRC with other seeds    1312549   -            -         -          -         -      -
       (r13's layout)
r14    release run, PASS       472ced5   +50.6        0.0       +4.1       0         0      13,761
       with release bars
t03    placement trial of      472ced5   -            -         -          -         0      -
       r14's hand-off, 11/11
v06    bench, coverage,        4b37743   -            -         -          -         -      -
       mutants of 1.1
r15    1.1 ECO layout (flow    2da716d   +21.2        0.0       +4.8       -         0      13,764
       only)
r16    whole sign-off of 1.0   2da716d   +41.7        0.0       +4.1       0         0      13,764
       and 1.1, PASS, record
t04    placement trial of      2da716d   -            -         -          -         0      -
       r16's 1.1 hand-off
r18    DRC of the windows      2f81f1a   -            -         -          -         -      -
       that 1.1 changed
r17    release run of 1.1;     784c25d   +50.6        0.0       +4.1       0         0      13,761
       1.0 part PASS, cut off
       in the 1.1 audits
v07    bench of review cases   c5b0270   -            -         -          -         -      -
       E5 and E6 of 1.1
v08    mutant proofs at a      670c5ba   -            -         -          -         -      -
       cut, both equal
v09    four-state bench of     2f30b7d   -            -         -          -         -      -
       1.0 and 1.1
v10    four starved-grant      b35d1aa   -            -         -          -         -      -
       rounds of 1.1, the
       fourth at 160f100
r19    release run of 1.0 and  784c25d   +41.7        0.0       +4.1       0         0      13,764
       1.1, both PASS
v11    corner order of the     0db8942   -            -         -          -         -      -
       views, clock pin
       transition, leakage
t05    trials of r19's         eb108fd   -            -         -          -         0      -
       layouts, parent also
       timed flat
r20    DRC of the whole die:   7d20190   -            -         -          -         -      -
       latch-up rule, 0
       markers; rest of the
       deck unfinished
v12    stage trace of 1.1's    cda6f37   -            -         -          -         -      -
       slower crossing path
r21    layout of 1.2: spare    522723f   +32.8        0.0       +9.5       0         0      14,009
       clusters and hold
       margin (stage only)
t06    trial of the 1.2        b5397ab   -            -         -          -         0      -
       hand-off, 11/11,
       parent also timed flat
r22    layout of 1.2, spare    8ea309a   +32.8        0.0       +9.9       0         0      14,009
       flops on ungated
       leaves (stage only)
t07    trial of the r22        75fc7dd   -            -         -          -         0      -
       hand-off, 11/11, flat
       hold inside +9.87 ps
r24    DRC of the 281 windows  75fc7dd   -            -         -          -         -      -
       that 1.2 changed
       (r22), 0 markers
r23    record run of 1.0, 1.1  ceb4487   +40.5        0.0       +9.9       0         0      14,009
       and 1.2, all PASS
v13    bench of the forward    16b5f66   -            -         -          -         -      -
       limit, drain rate and
       forced end, 1.1 fails
r25    layout of 1.3 from the  1ba9e3a   +68.6        0.0       +10.2      0         0      14,702
       sources, spares and
       hold margin (stage)
r26    record run of 1.3,      0d99439   +69.3        0.0       +9.8       0         0      14,702
       FAIL: clock slew of a
       spare flops' leaf
r27    record run of 1.3,      5fc93f2   +69.0        0.0       +10.2      0         0      14,721
       stopped: skew of the
       spare clock buffers
r28    record run of 1.3,      5f04f8d   +69.6        0.0       +10.4      0         0      14,708
       SIGNOFF PASS, 29
       checks
t08    trial of the 1.3        5f04f8d   -            -         -          -         0      -
       hand-off, 11/11
r29    DRC of the 1.3 die, 5   5f04f8d   -            -         -          -         -      -
       draws, 221 windows, 0
=====  ======================  ========  ===========  ========  =========  ========  =====  ===========

The figures of r15 are the router's own extraction, those of r21, r22 and
r25 the sign-off extraction in the stage's own timing, those of r16 and r19
the sign-off command's for the 1.1 layout, and those of r17 its 1.0 part's;
the 1.0 figures of r16, r17 and r19 equal r13's. The figures of r26 and r28
are the sign-off command's, and those of r27 the stage's own. The file
``signoff.csv`` beside this table is generated by the sign-off command
(``make signoff SIGNOFF_FLAGS=--record``) and holds the main figures of run
r16 for the 1.0 configuration (``secchiara_dmc``, equal to r13's) and the 1.1
ECO (``secchiara_dmc-eco``), of run r23 for release 1.2
(``secchiara_dmc-spares``) and of run r28 for release 1.3
(``secchiara_dmc-1.3``).
