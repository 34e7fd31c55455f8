# Routing stage settings

# Turn off crosstalk buffering
# No limit asks for it, and on a crowded layout its buffers overflow global routing.
set_signoff_parts -noise_cures 0

# Estimate wires by the extraction rules
# Setup at global route then reads within a few ps of the extracted layout, where the wire values alone read 10 ps short.
set_extraction_rules_file $rc_rules

# Repair hold only at the ends that miss it
# By default laypnr also pads ends that already meet the hold margin. On the top's route stage it put 1,375
# cells on 55 failing ends, and with -hold_missed_only 55, for the same hold at FF (15.0 against 15.1 ps).
lappend repair_options -hold_missed_only
