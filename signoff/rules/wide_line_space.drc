# Space beside wide lines, Metal1 to TopMetal2, without shielding

source($input, $top_cell)
report("Space beside wide lines", $report)
deep

# The kit's deck checks each of these rules as the space from a layer to its own wide part, with
# shielding on. Where both lines are wide, the wide part's edge on the near line coincides with the
# layer's own and shields the pair, so two wide lines side by side pass unseen. Shielding is off
# here. Two wide lines then give the pair from each side, and the merged pairs give one marker per
# place.
def wide_space(layer, half_width, run, space, name)
  wide = layer.sized(-half_width.um).sized(half_width.um)
  close = layer.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent)
  close.polygons.merged.output(name, "#{name}: min. space #{space} um beside a line wider than #{2 * half_width} um, over a run of more than #{run} um")
end

# Metal1
metal1 = input(8, 0)
wide_space(metal1, 0.15, 1.0, 0.22, "M1.e")
wide_space(metal1, 5.0, 10.0, 0.6, "M1.f")

# Metal2 to Metal5
[[2, 10], [3, 30], [4, 50], [5, 67]].each do |number, layer|
  metal = input(layer, 0)
  wide_space(metal, 0.195, 1.0, 0.24, "M#{number}.e")
  wide_space(metal, 5.0, 10.0, 0.6, "M#{number}.f")
end

# TopMetal2, outside inductors
topmetal2 = input(134, 0).not(input(27, 0))
wide_space(topmetal2, 2.5, 50.0, 5.0, "TM2.bR")
