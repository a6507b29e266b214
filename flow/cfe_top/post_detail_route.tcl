# Top after detailed routing: more rounds while nets are left open

# On the first pass the router stopped after six rounds with 115 faults and
# open nets, nearly all in the crowded corner of the strip above u_part0. A
# new call keeps the sound wires and starts again from there.
set round 0
while { ![design_is_routed] && $round < 2 } {
  incr round
  utl::info FLW 991 "open nets after detailed routing, round $round more"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
