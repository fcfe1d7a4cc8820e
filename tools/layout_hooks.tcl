# HOLD REPAIR
# Beyond the hold margin, the router's repair pads every end that meets
# hold narrowly against coupling, which no limit asks for. That took about
# 1,100 buffers in each pass on routed wires. Ends are mended up to the
# margin and no further.
lappend hold_repair_options -hold_missed_only
