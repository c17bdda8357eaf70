# TopMetal2 space beside a wide line: the kit's recommended rule TM2.bR
#
# SG13G2 layout rules, TopMetal2: where at least one of two TopMetal2 lines
# is wider than 5.0 um and they run side by side for more than 50.0 um, they
# are at least 5.0 um apart. Inductor regions (IND) are left out, as the rule
# says. The rule is named TM2.bR here as in the kit, so that a marker reads
# the same in both.
#
# Sign-off runs this deck as one of the design's own (decks.own), with
# $input, $top_cell and $report; `make drc-own-bad` runs it on drawn cases.

source($input, $top_cell)
report("TopMetal2 space beside a wide line", $report)
deep

space_um = 5.0
wide_um = 5.0
run_um = 50.0

lines = input(134, 0) - input(27, 0)

# What is left of a line after it is shrunk by half the width bar and grown
# back is the part wider than the bar; a line of exactly 5.0 um vanishes.
wide = lines.sized(-wide_um / 2.0).sized(wide_um / 2.0)

# Facing edges of any line and of a wide part, nearer than the space bar,
# measured square to the edges, over a common run of more than run_um. The
# check is transparent, since a wide line's own edges would otherwise shield
# it from a facing wide line; a third line can't stand in a gap under 5 um,
# as TM2.b keeps 2 um on each side of it. Two wide lines give each gap twice,
# once from each side, so the gaps are merged into one marker each.
pairs = lines.separation(wide, space_um.um, projection, transparent, projection_limits(run_um.um + 1.dbu, nil))
near = pairs.polygons.merged
near.output("TM2.bR", "Min. space beside a TopMetal2 line wider than #{wide_um} um, over a run of more than #{run_um} um, is #{space_um} um")

puts "tm2_wide_space: #{near.count} markers"
