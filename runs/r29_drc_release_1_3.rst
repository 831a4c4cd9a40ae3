.. ============================================================================
.. r29_drc_release_1_3.rst  DRC windows of the release 1.3 die
.. ============================================================================

==========================================
r29: DRC windows of the release 1.3 die
==========================================

The layout of record run r28 (final DEF md5 ``29a1c5e6``) was judged by the
sign-off command's draw of that run and by four more draws, ``signoff run
signoff/secchiara_dmc_1_3.toml --only drc --seed N -j 2`` with seeds 1201,
1202, 1203 and 1208, two at a time in a build folder of commit ``5f04f8d``
holding the same layout. ``scripts/drc_windows.py`` read the five reports:

.. code-block:: text

   default    seed default  verdict PASS     drc pass markers 0   windows 71  layout ac133da7784d
   seed1201   seed 1201     verdict PARTIAL  drc pass markers 0   windows 71  layout ac133da7784d
   seed1208   seed 1208     verdict PARTIAL  drc pass markers 0   windows 71  layout ac133da7784d
   union  221 of 352 windows judged by 5 completed runs, 0 markers

``make drc-latchup`` on the whole GDS found no marker among 4,412 substrate
taps, 4,412 well taps and 392,553 transistor active areas.

The other 131 windows, most of them over the macro row, were not judged:
no clips of them were run, and the kit's whole deck has not run on the
whole die in one piece.
