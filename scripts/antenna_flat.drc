# Antenna ratios of a merged GDS, through every level of hierarchy, by the technology LEF's rules.
# Each metal is checked with the connections of the layers below it and its own, so a diode or a
# driver counts for a gate only once a metal at or below the checked one joins them.
#   klayout -b -r antenna_flat.drc -rd input=GDS -rd topcell=NAME -rd tlef=TLEF -rd report=LYRDB

source($input, $topcell)
report("antenna ratios of #{$topcell}", $report)
deep
threads((($threads || "4").to_i))

# RULES
# Side-area ratio of each metal from the technology LEF: the ratio without diffusion, and the
# line of its PWL above the smallest diffusion, ratio = intercept + slope * diffusion area.
rules = {}
layer_name = nil
File.readlines($tlef).each do |line|
  if line =~ /^\s*LAYER\s+(\S+)/
    layer_name = $1
  elsif layer_name && line =~ /^\s*THICKNESS\s+([\d.]+)/
    (rules[layer_name] ||= {})[:thickness] = $1.to_f
  elsif layer_name && line =~ /ANTENNADIFFSIDEAREARATIO\s+PWL\s+\((.*)\)\s*;/
    points = $1.scan(/\(\s*([\d.]+)\s+([\d.]+)\s*\)/).map { |d, r| [d.to_f, r.to_f] }
    (d3, r3), (d4, r4) = points[-2], points[-1]
    slope = (r4 - r3) / (d4 - d3)
    (rules[layer_name] ||= {})[:bare] = points[0][1]
    rules[layer_name][:intercept] = r3 - slope * d3
    rules[layer_name][:slope] = slope
  end
end
metals = %w(li1 met1 met2 met3 met4 met5)
metals.each do |name|
  rule = rules[name]
  if !rule || !rule[:thickness] || !rule[:slope]
    raise "#{$tlef}: no thickness or side-area ratio for #{name}"
  end
end

# LAYERS
diff = input(65, 20)
poly = input(66, 20)
licon = input(66, 44)
# The flow's GDS draws block pins on the pin datatype (16) alone, where the top's wire meets the
# partition's own, so each metal takes its pins too.
drawn = {}
{ "li1" => 67, "met1" => 68, "met2" => 69, "met3" => 70, "met4" => 71, "met5" => 72 }.each do |name, number|
  drawn[name] = input(number, 20) + input(number, 16)
end
cuts = { "met1" => input(67, 44), "met2" => input(68, 44), "met3" => input(69, 44),
         "met4" => input(70, 44), "met5" => input(71, 44) }

gate = poly & diff
junction = diff - poly

# CHECKS
connect(gate, poly)
connect(poly, licon)
connect(junction, licon)
connect(licon, drawn["li1"])
below = "li1"
metals.each do |name|
  if cuts[name]
    connect(drawn[below], cuts[name])
    connect(cuts[name], drawn[name])
    below = name
  end
  rule = rules[name]
  side = perimeter_only(drawn[name], rule[:thickness])
  antenna_check(gate, side, rule[:bare], junction).flatten
    .output("#{name} no diffusion", "#{name}: side area over gate area above #{rule[:bare]}, no diffusion joined")
  antenna_check(gate, side, rule[:intercept], [junction, rule[:slope]]).flatten
    .output("#{name} with diffusion",
            "#{name}: side area over gate area above #{rule[:intercept].round(1)} + #{rule[:slope].round(1)} per um2 of joined diffusion")
end
