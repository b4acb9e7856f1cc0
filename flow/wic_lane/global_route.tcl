# Slack on the global routes, each corner, before detailed routing is started
foreach corner {slow fast} {
  puts [format "lane: global route, %s corner, setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
puts [format "lane: global route, setup TNS %.3f ns" [sta::total_negative_slack -max]]
