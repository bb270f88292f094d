# ============================================================================
# short_edges.drc : M1 to M3 spacing at short edges, by edge length
# ============================================================================
# The ASAP7 design rule manual, section 3.12 (M1-M3 design rules, table
# 3.12.1), sets the spacing between two M1, M2 or M3 edges by the two
# edges' lengths:
#   S.1  both edges > 36 nm (side to side)                       18 nm
#   S.2  one edge <= 36 nm, the other > 36 nm (tip to side)      25 nm
#   S.3  both edges >= 24 nm and <= 36 nm (tip to tip)           27 nm
#   S.4  both edges < 24 nm (tip to tip)                         31 nm
#   S.5  one edge >= 24 nm and <= 36 nm, the other < 24 nm       31 nm
# The flow's ASAP7 deck codes S.2 to S.5 as space checks whose markers are
# then dropped if they touch an edge of the other length class, so a gap
# between a short edge and a long one (S.2) or between a 24 to 36 nm edge
# and a shorter one (S.5) is never reported, however narrow. This deck
# measures the four rules at short edges (S.2 to S.5) as the manual states
# them: the distance between two facing edges whose projections overlap,
# with each edge classed by its own length. Corner-to-corner gaps (S.6)
# and side-to-side gaps (S.1) are left to the flow's deck.
#
# Run by sign-off's drc group as an own deck (decks.own), on the whole GDS:
#   klayout -b -r short_edges.drc -rd input=GDS -rd top_cell=TOP -rd report=OUT.lyrdb
# and by 'make short-edges GDS=... TOP=...'.

source($input, $top_cell)
report("M1 to M3 spacing at short edges (ASAP7 DRM 3.12, S.2 to S.5)", $report)
deep
verbose(false)

# Edge lengths from the manual: long is over 36 nm, mid is 24 to 36 nm,
# tiny is under 24 nm. with_length(a, b) selects a <= length < b.
LONG_FROM = 36.nm + 1.dbu
MID_FROM  = 24.nm

[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  metal = input(number, 0).merged
  edges = metal.edges
  long  = edges.with_length(LONG_FROM, nil)
  short = edges.with_length(nil, LONG_FROM)
  mid   = edges.with_length(MID_FROM, LONG_FROM)
  tiny  = edges.with_length(nil, MID_FROM)

  short.separation(long, 25.nm, projection).output("#{name}.S.2",
    "#{name}.S.2 : Min. tip-to-side spacing between two #{name} edges, one <= 36 nm and the other > 36 nm : 25nm")
  mid.space(27.nm, projection).output("#{name}.S.3",
    "#{name}.S.3 : Min. tip-to-tip spacing between two #{name} edges, both >= 24 nm and <= 36 nm : 27nm")
  tiny.space(31.nm, projection).output("#{name}.S.4",
    "#{name}.S.4 : Min. tip-to-tip spacing between two #{name} edges, both < 24 nm : 31nm")
  mid.separation(tiny, 31.nm, projection).output("#{name}.S.5",
    "#{name}.S.5 : Min. tip-to-tip spacing between two #{name} edges, one >= 24 nm and <= 36 nm, the other < 24 nm : 31nm")
end

puts "short_edges: done"
