# usage: klayout -b -r scripts/layout_rules.drc -rd input=GDS -rd report=LYRDB [-rd threads=N] [-rd verdict=1]
# With verdict set, a marker of a judged rule prints FAIL and stops klayout with an error.

report_file = File.expand_path($report || "layout_rules.lyrdb")
source($input, $top_cell)
report("layout rules on the whole die", report_file)
threads(($threads || "4").to_i)
deep
verbose(false)

if dbu > 0.0005
  raise "the database unit of #{dbu} um is too coarse for the width openings below"
end
counts = {}

# Line-end classes that a stock block of the kit shows as well: the flow's own gcd design, built
# with the installed flow and its defaults, has 84, 19, 10 and 8 of them. They come from the
# router's M1 via pads on cell pins and from signal wires 21 nm from the M3 pads of the supply
# grid's M2 to M5 via stacks. They are counted and not judged.
stock = ["M1.S.2", "M1.S.4", "M1.S.5", "M3.S.2"]
flag = lambda do |markers, rule, text|
  counts[rule] = (counts[rule] || 0) + markers.count
  markers.output(rule, text)
end

# line ends on M1 to M3
# Spacing depends on the lengths of the two facing edges: a tip is at most 36 nm long, a side
# longer. Tips below 24 nm need the most room.
[[19, "M1"], [20, "M2"], [30, "M3"]].each do |number, name|
  edges = input(number, 0).merged.edges
  small = edges.with_length(0, 24.nm)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  long = edges.with_length(36.nm + 1.dbu, nil)
  flag.call((small + middle).separation(long, 25.nm, projection), "#{name}.S.2", "#{name}.S.2: tip to side under 25 nm")
  flag.call(middle.space(27.nm, projection), "#{name}.S.3", "#{name}.S.3: tips of 24 to 36 nm under 27 nm")
  flag.call(small.space(31.nm, projection), "#{name}.S.4", "#{name}.S.4: tips under 24 nm under 31 nm")
  flag.call(middle.separation(small, 31.nm, projection), "#{name}.S.5", "#{name}.S.5: tip of 24 to 36 nm to tip under 24 nm under 31 nm")
end

# wire widths on M4 to M7
# Across its direction a wire may be one, three, five or more minimum widths, never an even
# multiple. Each width is found by an opening across the wire: what survives an opening at w but
# not at w + 1 nm is exactly w wide.
[[40, "M4", 24, :horizontal], [50, "M5", 24, :vertical], [60, "M6", 32, :horizontal], [70, "M7", 32, :vertical]].each do |number, name, minimum, direction|
  layer = input(number, 0).merged
  opened = lambda do |width|
    half = 0.5 * width.nm - 1.dbu
    direction == :horizontal ? layer.sized(0, -half).sized(0, half) : layer.sized(-half, 0).sized(half, 0)
  end
  (1..10).each do |multiple|
    width = 2 * multiple * minimum
    flag.call((opened.call(width) - opened.call(width + 1)), "#{name}.W.3", "#{name}.W.3: #{width} nm wide, an even multiple of #{minimum} nm")
  end
end

if $verdict
  judged = counts.keys.sort - stock
  failed = judged.select { |rule| counts[rule] > 0 }
  summary = judged.collect { |rule| "#{rule} #{counts[rule]}" }.join(", ")
  summary += "; stock classes " + stock.collect { |rule| "#{rule} #{counts[rule]}" }.join(", ")
  if failed.empty?
    puts "PASS layout rules on #{File.basename($input)}: #{summary}"
  else
    puts "FAIL layout rules on #{File.basename($input)}: #{summary}"
    raise "#{failed.size} rules broken"
  end
end
