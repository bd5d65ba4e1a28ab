# TopMetal2 spacing of wide lines

# Keep 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um. Edge
# pairs closer than that with more than 50 um of projection are kept where one edge lies on a part that survives
# an opening by 2.5 um, that is on a line wider than 5 um. The kit's recommended TM2.bR separates TopMetal2 from its
# own wide part, which finds no pair of two wide lines, so this check is written out here.
source($input, $topcell)
deep
report("TopMetal2 wide-line spacing", $report)
metal = input(134, 0)
wide = metal.sized(-2.5.um).sized(2.5.um)
close = metal.space(5.um, projection, projection_limits(50.001.um, nil))
close.interacting(wide).output("TM2 wide spacing", "5 um between TopMetal2 lines where one is wider than 5 um over a run of more than 50 um")
puts "tm2 spacing: #{metal.count} TopMetal2 shapes, #{wide.count} wide parts, #{close.interacting(wide).count} markers"
