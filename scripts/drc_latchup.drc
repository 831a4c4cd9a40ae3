# ============================================================================
# drc_latchup.drc  Latch-up rule of the kit's deck, flat, on the whole die
# ============================================================================
# The kit's deck writes ACTIVE.LUP.1 as a 30 um sizing of every transistor's
# active area, merged over the die, that must reach a tap. In its
# hierarchical mode that merge took over an hour on this die. This script
# writes the rule in a stricter form that a flat run finishes in minutes:
# every part of an active area that forms a transistor must lie within 30 um
# of a tap of its own well or substrate. A layout that passes it passes the
# kit's form, since each merged region then holds a tap.
#
#   klayout -b -r scripts/drc_latchup.drc -rd in_gds=GDS -rd report_file=LYRDB
#
# The layers are those of the kit's layer map.
# ============================================================================

source($in_gds)
report("ACTIVE.LUP.1 in the stricter flat form", $report_file)
threads(8)
verbose(true)

nwell   = input(1, 0)
gate    = input(7, 0)
active  = input(11, 0)
nselect = input(12, 0)
pselect = input(13, 0)

substrate_taps = active & pselect - nwell
well_taps      = active & nselect & nwell
nmos_active    = active.interacting(gate) & nselect
pmos_active    = active.interacting(gate) & pselect
log("latch-up: #{substrate_taps.count} substrate taps, #{well_taps.count} well taps, " +
    "#{nmos_active.count} n and #{pmos_active.count} p transistor active areas")
if nmos_active.count == 0 || pmos_active.count == 0
  raise "latch-up: no transistor active area read from #{$in_gds}"
end

nmos_active.not(substrate_taps.sized(30.um)).output("ACTIVE.LUP.1",
  "ACTIVE.LUP.1 : n transistor active area farther than 30 um from a substrate tap")
pmos_active.not(well_taps.sized(30.um)).output("ACTIVE.LUP.1",
  "ACTIVE.LUP.1 : p transistor active area farther than 30 um from a well tap")
