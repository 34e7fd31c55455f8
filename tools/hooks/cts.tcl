# Clock tree stage settings

# Turn off crosstalk buffering
# No limit asks for it, and on a crowded layout its buffers overflow global routing.
set_signoff_parts -noise_cures 0
