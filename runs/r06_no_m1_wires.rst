.. ============================================================================
.. r06_no_m1_wires.rst  signal wires off M1 against V0.M1.AUX.3
.. ============================================================================

====================================
r06: Signal wires off M1
====================================

The partial DRC run of r05 failed one rule of the kit's deck, twice:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'
                at (236.44, 84.11), (31.40, 100.58)

Diagnosis
=========

The first marker lies in cell ``_113347_`` (OAI22x1), on its pin A2. The
routed DEF of r05 shows two router wires on M1 on that pin's net
(``_060716_``), 18 nm wide, at x = 236.421 and 236.457 um, one on each side of
the pin's own M1 at 236.439 um. Together they make the M1 around the cell's
V0 three tracks wide, while the rule wants the V0 exactly as wide as its M1
across the M1's length. The router had been given M1 as its bottom layer
(``detailed_route -bottom_routing_layer M1``), and the DEF held 38,784 such
M1 wire segments; most of them lie where no V0 is, which is why the deck,
on its sample of 71 windows, found only two.

Fix
===

Commit ``3e87ffb`` gives the router M2 as its bottom layer, in routing and
in the ECO rounds alike, as global routing already had. M1 then holds only
the cells' own pins and rails, which the router reaches with V1. The block
still routes within M1 to M7, as the specification requires. The layout was
rebuilt from the clock tree (``make gds views``).

Results
=======

================================  ================  ================
Figure (flow, after extraction)   r05               r06
================================  ================  ================
M1 wire segments of the router    38,784            0
Router markers                    0                 0
Setup WNS at SS                   +61.0 ps          +61.6 ps
Hold WNS at FF, functional        +5.2 ps           +5.5 ps
Hold WNS at FF, shift             +4.8 ps           +4.4 ps
Cells after routing               88,502            88,502
================================  ================  ================

Two partial runs, ``signoff run signoff/secchiara_dmc.toml --only drc -j 4``
on the default draw of windows and with ``--seed 7``, judged the routed
layout. Each took 22 to 23 minutes. The default draw printed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1343 s
           fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row
                secchiara_dmc:drc:rule/V0.M1.AUX.3: remove the row
           note: the deck ran on 71 of the die's 352 windows; --seed draws others

The only failure is the pending row, which no marker supports any more. The
second draw printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1357 s
           note: the deck ran on 71 of the die's 352 windows; --seed draws others

The two draws together cover at most 142 of the 352 windows; the other
windows were not run. Commit ``535b516`` removed the row, and the record row
with it, before the whole run r07.

A clean checkout of ``9e7bfcd`` rebuilt the layout with ``make signoff``
(stopped before the sign-off command) in about 12 minutes, and its final
DEF equals that of the run above byte for byte.
