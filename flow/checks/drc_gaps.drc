# M2 AND M3 SPACING BY EDGE LENGTH
# The flow's deck drops each spacing marker of these layers that touches an
# edge of 36 nm or less, and every wire end is such an edge, so many real
# gaps never show. These rules measure the same table on the merged edges
# and keep every marker. M1 is left out, since only the kit's cells draw it.
source($in_gds)
report("M2 and M3 spacing by edge length", $report_file)
tiles(25.um)
tile_borders(1.um)
threads(($threads || "8").to_i)

[[2, 20], [3, 30]].each do |number, layer|
  metal = input(layer, 0)
  name = "M#{number}"
  edges = metal.edges

  # Edge classes, a 24 nm edge in both of the short ones
  long = edges.with_length(36.nm + 1.dbu, nil)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  short = edges.with_length(0, 24.nm + 1.dbu)

  # Below 18 nm every pair of edges breaks the table. Above it each class
  # keeps its own markers, so a rule that stock blocks break in its upper
  # range does not hide a gap under 18 nm.
  edges.space(18.nm, projection).output("#{name}.S.min", "#{name}: two edges closer than 18 nm, the least spacing of any two edges")
  long.separation(middle + short, 25.nm, projection).with_distance(18.nm, nil).output("#{name}.S.2", "#{name}.S.2: one edge over 36 nm, 25 nm")
  middle.space(27.nm, projection).with_distance(18.nm, nil).output("#{name}.S.3", "#{name}.S.3: both edges from 24 to 36 nm, 27 nm")
  short.space(31.nm, projection).with_distance(18.nm, nil).output("#{name}.S.4-5", "#{name}.S.4-5: both edges 24 nm or less, 31 nm")
  metal.space(20.nm, euclidian, projecting == 0).output("#{name}.S.6", "#{name}.S.6: corner to corner, 20 nm")
end
