# ==============================================================================
# topmetal2_spacing.drc : TopMetal2 space beside wide lines (TM2.bR)
# ==============================================================================

require 'json'

def fail_check(message)
  puts "topmetal2_spacing: #{message}"
  puts 'topmetal2_spacing: FAIL (error)'
  exit(1)
end

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

fail_check('no gds given (-rd gds=FILE)') unless $gds && !$gds.empty?
fail_check('no top cell given (-rd top=NAME)') unless $top && !$top.empty?
fail_check("missing #{$gds}") unless File.file?($gds)
fail_check('PDK_ROOT is not set') unless ENV['PDK_ROOT']
report_file = File.expand_path($report || "#{File.basename($gds, '.*')}_topmetal2_spacing.lyrdb")
fail_check("no folder for #{report_file}") unless File.directory?(File.dirname(report_file))
expect_topmetal2 = ($expect_topmetal2.to_s =~ /^(1|true|yes)$/i) ? true : false

# ------------------------------------------------------------------------------
# Kit layers and rule values
# ------------------------------------------------------------------------------

kit_tech = File.join(ENV['PDK_ROOT'], 'ihp-sg13g2/libs.tech/klayout/tech')
layer_file = File.join(kit_tech, 'sg13g2.lyp')
rule_file = File.join(kit_tech, 'drc/rule_decks/sg13g2_tech_default.json')
fail_check("missing layer map #{layer_file}") unless File.file?(layer_file)
fail_check("missing rule values #{rule_file}") unless File.file?(rule_file)

layer_text = File.read(layer_file)
kit_layers = {}
%w[TopMetal2.drawing TopMetal1.drawing IND.drawing].each do |name|
  found = layer_text.match(%r{<name>#{Regexp.escape(name)}</name>\s*<source>(\d+)/(\d+)})
  fail_check("#{name} not in #{layer_file}") unless found
  kit_layers[name] = [found[1].to_i, found[2].to_i]
end

rules = JSON.parse(File.read(rule_file))['drc_rules'] || {}
%w[TM2_bR TM2_bR_w TM2_bR_cr].each do |key|
  fail_check("#{key} not in #{rule_file}") unless rules[key]
end
min_space = rules['TM2_bR'].to_f
wide_width = rules['TM2_bR_w'].to_f
min_run = rules['TM2_bR_cr'].to_f

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

begin
  source($gds, $top)
rescue StandardError => error
  fail_check("cannot read #{$top} from #{$gds}: #{error.message}")
end
fail_check("no cell #{$top} in #{$gds}") unless source.layout.cell($top)

threads(4)
flat

topmetal2 = polygons(*kit_layers['TopMetal2.drawing']).merged
topmetal1 = polygons(*kit_layers['TopMetal1.drawing'])
inductor = polygons(*kit_layers['IND.drawing'])

layer_name = ->(name) { kit_layers[name].join('/') }
puts "topmetal2_spacing: read #{$top} from #{$gds} (dbu #{source.layout.dbu} um, " \
     "#{source.layout.layers} layers)"
puts "topmetal2_spacing: TopMetal2 #{layer_name.call('TopMetal2.drawing')} #{topmetal2.count} polygons, " \
     "TopMetal1 #{layer_name.call('TopMetal1.drawing')} #{topmetal1.count} polygons, " \
     "IND #{layer_name.call('IND.drawing')} #{inductor.count} polygons"

# ------------------------------------------------------------------------------
# Rule TM2.bR
# ------------------------------------------------------------------------------

# Lines wider than the limit are what survives an opening by half of it, so a
# line of exactly 5 um drops out. Inductor areas are exempt, as in the kit.
wide = topmetal2.not(inductor).sized(-(wide_width / 2).um).sized((wide_width / 2).um)
puts "topmetal2_spacing: #{wide.count} TopMetal2 polygons wider than #{wide_width} um"
puts "topmetal2_spacing: TM2.bR needs #{min_space} um beside a line wider than #{wide_width} um " \
     "over a parallel run of more than #{min_run} um"

# The wide lines are a copy of the same layer, and under the default shielding
# each one hides behind its own edges, so the separation is taken transparent.
# Shielding is not needed, because a line between two others that are less
# than 5 um apart would break TM2.a or TM2.b.
separations = topmetal2.separation(wide, min_space.um, projection_limits((min_run + 0.001).um, nil),
                                   transparent)
# Each place is found from both sides when both lines are wide, so every pair
# is kept once.
dbu = source.layout.dbu
unique = RBA::EdgePairs.new
seen = {}
listed = []
separations.data.each do |pair|
  key = [pair.first, pair.second].map { |edge| [edge.p1, edge.p2].map(&:to_s).sort }.sort
  next if seen[key]
  seen[key] = true
  unique.insert(pair)

  first = pair.first
  second = pair.second
  along = RBA::DVector.new(first.dx, first.dy) * (1.0 / first.length)
  ends = [second.p1, second.p2].map { |point| RBA::DVector.new(point - first.p1).sprod(along) }
  run = [[ends.max, first.length].min - [ends.min, 0].max, 0].max
  centre = pair.bbox.center
  listed << [pair.distance * dbu, run * dbu, centre.x * dbu, centre.y * dbu]
end
count = listed.size

report("TM2.bR on #{$top}", report_file)
DRC::DRCLayer.new(self, unique).output('TM2.bR', "TopMetal2 space below #{min_space} um beside a line " \
                                       "wider than #{wide_width} um over a run of more than #{min_run} um")

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if count > 0
  puts format('%-8s %10s %10s %12s %12s', 'marker', 'space_um', 'run_um', 'x_um', 'y_um')
  listed.sort.first(20).each_with_index do |(space, run, x, y), index|
    puts format('%-8d %10.3f %10.3f %12.3f %12.3f', index + 1, space, run, x, y)
  end
  puts "topmetal2_spacing: #{count - 20} more markers in #{report_file}" if count > 20
end
puts "topmetal2_spacing: #{count} markers, report in #{report_file}"

if topmetal2.count.zero?
  puts "topmetal2_spacing: #{$top} has no TopMetal2 shapes, so the rule has nothing to measure"
  if expect_topmetal2
    puts 'topmetal2_spacing: FAIL (no TopMetal2 shapes, but this level has its grid on TopMetal2)'
    exit(1)
  end
end

if count > 0
  puts "topmetal2_spacing: FAIL (#{count} markers)"
  exit(1)
end
puts 'topmetal2_spacing: PASS'
