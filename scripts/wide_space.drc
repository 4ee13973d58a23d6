# Wide-line space rules of the kit on Metal1 to Metal5, on the whole layout
#
# Rules M1.e, M1.f, Mn.e and Mn.f of the kit's layout rules: the space of a
# metal line beside a part of a line wider than a width, over a parallel run
# of more than a length. Each rule is the kit deck's expression, a layer's
# separation from its own wide part, with shielding off (transparent). With
# shielding on, as the kit deck has it, KLayout 0.30.8 flags none of the
# three faults of tests/cases/wide_space_bad: the wide part lies inside the
# layer's own shapes. Each pair is then found both ways, and wide_space.py
# counts it once. The values are read at run time from the kit's table of
# rule values, so that none is held here. The layout is checked whole and
# hierarchically (deep mode), with no tiles.
#
# Inputs (-rd): input (GDS), topcell, report (lyrdb), rules (the kit's
# JSON table of rule values), threads
# Output: the report, with a category for every rule, and one line per layer
# on stdout saying whether the layer holds shapes

require 'json'

source($input, $topcell)
report("Wide-line space rules, #{$topcell}", $report)
deep
threads(($threads || "4").to_i)

rules = JSON.parse(File.read($rules))['drc_rules']
value = lambda do |key|
  raise "wide_space: the rule table has no value #{key}" unless rules.key?(key)
  rules[key].to_f
end

# GDS layer numbers of the kit's drawing layers
metals = [["Metal1", 8, "M1"], ["Metal2", 10, "Mn"], ["Metal3", 30, "Mn"],
          ["Metal4", 50, "Mn"], ["Metal5", 67, "Mn"]]

metals.each do |name, gds_layer, table|
  metal = polygons(gds_layer, 0)
  puts "wide_space: layer #{name} #{metal.is_empty? ? 'empty' : 'has shapes'}"
  number = name.sub("Metal", "")
  ["e", "f"].each do |letter|
    space = value.call("#{table}_#{letter}")
    width = value.call("#{table}_#{letter}_w")
    run = value.call("#{table}_#{letter}_cr")
    wide = metal.sized(-1 * (width / 2).um).sized((width / 2).um)
    markers = metal.sep(wide, space.um, projection_limits(run.um + 0.001.um, nil), transparent)
    markers.output("M#{number}.#{letter}",
                   "M#{number}.#{letter}: min. space #{space} um beside a line wider than " \
                   "#{width} um over a run of more than #{run} um")
    puts "wide_space: rule M#{number}.#{letter} #{space} #{width} #{run}"
  end
end
