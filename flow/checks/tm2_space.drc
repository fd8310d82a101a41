# TopMetal2 space beside a wide line (the kit's rule TM2.bR): lines at least
# one of which is wider than 5.0 um stand at least 5.0 um apart where they run
# side by side for more than 50.0 um. The kit's deck checks this rule with a
# two-layer separation that finds no pair whose lines are both wide (two
# 10 um rings 4 um apart passed it), so this check takes every space under
# 5.0 um with such a run on TopMetal2 and keeps those beside a wide part.
#
#   klayout -b -r flow/checks/tm2_space.drc -rd input=GDS -rd topcell=TOP -rd report=OUT.txt
#
# Writes one line a marker to the report and fails when there is one.
source($input, $topcell)
flat
verbose(false)

tm2 = input(134, 0)
ind = input(27, 0)
raise "no TopMetal2 shapes in #{$input}" if tm2.is_empty?

# The wide parts: what survives shrinking by half the width limit and growing back
wide = tm2.not(ind).sized(-2.5.um).sized(2.5.um)

pairs = tm2.space(5.0.um, projection_limits(50.001.um, nil))
near_wide = pairs.polygons.sized(0.01.um).interacting(wide)
markers = pairs.polygons.interacting(near_wide)

File.open($report, "w") do |file|
  file.puts "# TM2.bR: space under 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50.0 um"
  file.puts "# layout #{$input}, top cell #{$topcell}, #{tm2.count} TopMetal2 shapes, #{wide.count} wide parts"
  markers.each do |marker|
    box = marker.bbox
    file.puts format("TM2.bR at (%.2f, %.2f): gap %.2f x %.2f um", box.center.x, box.center.y, box.width, box.height)
  end
  file.puts "markers #{markers.count}"
end
puts File.read($report)
raise "#{markers.count} TM2.bR markers, see #{$report}" if markers.count > 0
