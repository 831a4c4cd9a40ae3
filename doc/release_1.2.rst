.. ============================================================================
.. release_1.2.rst  Release note of secchiara_dmc 1.2
.. ============================================================================

###########################
Secchiara-DMC Release 1.2
###########################

.. sectnum::

===========
What is in
===========

Release 1.2 is the tape-out database of the block. It is release 1.1 with no
change of function, the RTL and the bench being those of 1.1, and with two
additions that the block needs after tape-out (Secchiara-DMC Specification,
section Floorplan, subsections Spare cells and Hold margin for the parent):

* 36 spare clusters of 25 spare cells and two tie cells each, 900 spare
  cells in all, on a grid that puts every standard cell above the macro row
  within 26.0 um of a complete cluster. Their inputs are tied low, their
  outputs open, and their 108 flops are clocked on ungated leaves and left
  off the scan chains, so that a later fix can be made in V1 to M7 alone
  (Secchiara-DMC Integration Notes, section Spare cells and free sites);
* 2,224 hold buffers that keep every hold slack at FF at +9.9 ps or more in
  both modes, against +4.1 ps in 1.1, for a parent that times the block flat
  and reads hold inside it 4 to 6 ps worse.

It was built as a second ECO on the routed 1.1 database (final DEF md5
``3c7e429e``), with every 1.1 cell locked where it stood:

* ``rtl/``, ``eco/``, the 1.0 and 1.1 flows and their configurations are
  unchanged, so ``make`` still rebuilds both earlier layouts;
* ``flow/spares_eco.tcl`` (``make spares-finish``) finds the free sites,
  places the clusters and their ties, clocks the spare flops, routes the
  touched nets, repairs hold in one round on the sign-off extraction and
  finishes with the 1.0 scripts (run r22, final DEF md5 ``11981c66``);
* ``signoff/secchiara_dmc_spares.toml`` judges it with the same locked
  limits, a [frozen] table from the 1.1 final DEF that keeps ports, pins,
  pin order, outline, placement and clock tree (the spare flops excepted as
  new clock sinks), and goals of at most 3,636 cells added, none removed or
  moved, and a hold slack of at least +6 ps;
* ``make spares-handoff`` builds the hand-off folder with the same files as
  1.1. Its LEF and chain table are those of 1.1, byte for byte, so a parent
  that placed 1.1 places 1.2 unchanged (run t07).

The plan was reviewed on the first layout (run r21), and the review's cases
P1 to P10 are answered in the Secchiara-DMC Design Review. The first layout
clocked most spare flops behind clock gates and was replaced by r22.
