# Recovery stage settings

# Repair hold only at the ends that miss it
# By default laypnr also pads ends that already meet the hold margin, as in the route stage.
lappend repair_options -hold_missed_only
