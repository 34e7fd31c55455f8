# Routing stage settings

# Turn off crosstalk buffering
# No limit asks for it, and on a crowded layout its buffers overflow global routing.
set_signoff_parts -noise_cures 0

# Estimate wires by the extraction rules
# Setup at global route then reads within a few ps of the extracted layout, where the wire values alone read 10 ps short.
set_extraction_rules_file $rc_rules
