# Setup margins by level and stage

# Each stage times against the clock less its margin, which stands for the
# slack that the level lost further down the flow in the runs named below:
# the stage's worst setup slack at SS less the extracted slack before the ECO.
# The figure of a stage is ABC's mapped delay for synthesis, the global
# placement before repair for the floorplan, and the stage's own report after
# its repair for the others. doc/flow.rst keeps the table with its runs.
#
# Slice: back ends 9 and 10 lost 72 and 24 ps from global placement, 71 and
# 23 ps from placement, 74 and 56 ps from the tree and 44 and 31 ps from
# global route; each margin covers the larger loss. ABC's delay lost 258 and
# 113 ps, but it judged back end 9 at 985 ps where placement read 1,173 ps,
# so it is no timing of the netlist. Synthesis keeps 150 ps, which covers the
# loss of back end 10, the one run in which the target bound ABC.
#
# Top: back end 8, the first top routed to three violations, lost 38 ps from
# global placement, 40 ps from placement, 87 ps from the tree and 46 ps from
# global route, where back end 4, extracted on a route that still held
# 14,998 violations, had gained slack after the tree.
set setup_margin_ps {
  rte_slice {synth 150 floorplan 75 place 75 cts 75 grt 45}
  rte_top   {synth 150 floorplan 40 place 40 cts 90 grt 50}
}

# Look up the margin of a stage at the level being built
proc margin {stage} {
  if {[info exists ::env(LEVEL)]} {
    set level $::env(LEVEL)
  } else {
    set level $::env(DESIGN)
  }
  return [dict get $::setup_margin_ps $level $stage]
}
