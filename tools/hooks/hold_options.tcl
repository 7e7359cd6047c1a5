# Hold repair of missed ends alone

# The router's hold repair also pads ends that already meet its margin, and mends the real misses
# last: on release 1.0's routed database it gave 2,149 buffers to 46 ends below the margin, and
# 2,022 more after those 46 had been mended by hand. This option keeps it to the ends that miss.
lappend ::hold_args -hold_missed_only
