# Router settings for the timing repair of the layout stages
# The router's hold repair also pads ends that already meet the hold margin.
# At global route on the 1.3 layout that added 1,270 buffers for 144 ends
# under the margin, and left the worst end where it was, so every repair call
# of the flow's hooks is kept to the ends that miss.
rename repair_timing_helper repair_timing_helper_stock
proc repair_timing_helper {args} {
  repair_timing_helper_stock {*}$args -hold_missed_only
}
