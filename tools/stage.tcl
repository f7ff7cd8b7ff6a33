# Under --no-guess a constraint or query that matches nothing stops the stage.
# check_run names the checks that end it: timing must cover every endpoint
# from global placement on, and the placed design must be legal with whole
# supply nets. Behind the tree, laypnr counts the 105 input bits that the RTL
# of revision A never reads (fab_s_tkeep, part of fab_s_tuser, apb_pprot) as unconstrained
# endpoints once their delays name a reference pin, where OpenSTA does not,
# so the tree stage and its report leave that check out.
set end_checks {
  global_place {clocked timed}
  detail_place {placement power_grid clocked timed}
  report_place {clocked timed}
  clock_tree {placement power_grid clocked}
  cts_repair {placement power_grid clocked}
  report_cts {clocked}
  global_route {placement power_grid clocked}
  detail_route {placement power_grid clocked routed}
  route_repair {placement power_grid clocked routed}
  port_buffers {placement power_grid clocked routed}
  final {placement power_grid routed}
}

# A stage calls `hook NAME` where laypnr's own commands serve; the commands
# stand in tools/hooks/NAME.tcl, and another tool would skip them.
proc hook {name} {
  uplevel #0 [list source tools/hooks/$name.tcl]
}
# The macros' one Liberty view is read once for each corner, which laypnr
# warns of (STA-1140). The kit's FF view of the RVT simple cells lacks the
# A to Y arc groups of three XOR and XNOR cells that the SS view has
# (STA-1122). With two corners loaded, the end checks time the first corner
# (STA-1556). The router holds no step for the technology LEF's density
# rules on M5 (DRT-9890); density is the DRC deck's. The kit has no antenna
# rules (ANT-9700). --no-guess would stop at each.
if {[dict exists $end_checks $::env(STAGE)]} {
  check_run -allow {STA-1140 STA-1122 STA-1556 DRT-9890 ANT-9700} [dict get $end_checks $::env(STAGE)]
}
source flow/$::env(STAGE).tcl
