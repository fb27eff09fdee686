# TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR)

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0)
inductor = input(27, 0)

# The kit's deck checks TopMetal2 against its own wide part with shielding on, so the coincident
# edge of a wide line shields the pair when both lines are wide, and two wide lines side by side pass
# unseen. Shielding is off here. Two wide lines then give the pair from each side, and the merged
# pairs give one marker per place.
lines = topmetal2.not(inductor)
wide = lines.sized(-2.5.um).sized(2.5.um)
close = lines.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent)
close.polygons.merged.output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um: 5.0 um")
