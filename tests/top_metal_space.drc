# -----------------------------------------------------------------------------
# top_metal_space.drc : space beside wide TopMetal2 lines (kit rule TM2.bR)
# -----------------------------------------------------------------------------
#
# The design rule: the space of TopMetal2 lines, where at least one of them is
# wider than $width um and their parallel run is more than $run um, is at
# least $space um. The values come from the kit's rule table (TM2_bR_w,
# TM2_bR_cr, TM2_bR), read by tests/top_metal_space.sh.
#
# The separation is measured transparent: the wide part of a line is a copy
# of the line itself, and with shielding on, that copy hides the facing edge
# of the neighbour. The kit's own deck measures it shielded: run here with
# KLayout 0.30.8, table topmetal2 and the recommended rules on, it gives no
# marker on two plain 10 um rails 3 um apart (tests/cases/top_metal_space),
# nor on the TopMetal2 of the power grid with the core ring's rails 3 um
# apart, where this deck gives two.
#
#   klayout -b -r top_metal_space.drc -rd input=GDS -rd topcell=TOP
#           -rd report=LYRDB -rd space=5.0 -rd width=5.0 -rd run=50.0

source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep

space = $space.to_f
width = $width.to_f
run   = $run.to_f
raise "space, width and run must be positive" unless space > 0 && width > 0 && run > 0

metal = input(134, 0).merged
puts "top metal space: #{metal.count} TopMetal2 polygons"
wide = metal.sized(-(width / 2).um).sized((width / 2).um)
puts "top metal space: #{wide.count} parts wider than #{width} um"
found = metal.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent)
found.output("TM2.bR", "Min. space beside a TopMetal2 line wider than #{width} um, over a run of more than #{run} um, is #{space} um")
puts "top metal space: #{found.count} edge pairs"
puts "top metal space: deck completed"
