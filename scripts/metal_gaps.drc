# Gaps below 18 nm on M1, M2 and M3, whatever the length of the edges that face each other.
# 18 nm is the smallest spacing that the kit's rules allow on these layers (M1.S.1, M2.S.1 and M3.S.1), so every
# such gap breaks a rule. The flow's deck drops each of its M1.S.1 to M3.S.1 markers that touches an edge of
# 36 nm or less, which leaves out gaps at line ends and jogs.
# Run: klayout -b -r scripts/metal_gaps.drc -rd input=GDS -rd top_cell=NAME -rd report=FILE.lyrdb
#        -rd summary=FILE.txt [-rd threads=N]

[$input, $top_cell, $report, $summary].each do |value|
  if value.to_s.empty?
    raise "metal_gaps: input, top_cell, report and summary must all be given with -rd"
  end
end

if !File.exist?($input)
  raise "metal_gaps: #{$input} not found"
end

source($input, $top_cell)
report("gaps below 18 nm on M1 to M3", $report)

# whole die in tiles, so that no place is sampled out
tiles(50.um)
tile_borders(0.1.um)
threads(($threads || "4").to_i)
verbose(false)

layers = { "M1" => [19, 0], "M2" => [20, 0], "M3" => [30, 0] }
counts = {}
firsts = {}

layers.each do |name, (number, datatype)|
  metal = input(number, datatype)
  # a layer with no shapes means a wrong map or an empty layout, never a pass
  if metal.is_empty?
    raise "metal_gaps: #{name} (#{number}/#{datatype}) holds no shapes in #{$top_cell}"
  end
  gaps = metal.space(18.nm, euclidian)
  gaps.output("#{name}.gap", "#{name}: two edges closer than 18 nm, any edge length")
  counts[name] = gaps.count
  firsts[name] = gaps.data.each.first(5).map do |pair|
    centre = pair.bbox.center
    format("(%.3f, %.3f)", centre.x * dbu, centre.y * dbu)
  end
end

File.open($summary, "w") do |file|
  counts.each do |name, count|
    verdict = count == 0 ? "PASS" : "FAIL"
    file.puts "metal_gaps #{verdict} #{$top_cell} #{name} #{count} gaps below 18 nm #{firsts[name].join(' ')}".rstrip
  end
end
