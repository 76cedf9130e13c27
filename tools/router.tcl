# no buffering against crosstalk, which no limit of the project asks for and
# which took over 8,000 buffers at the top
set_signoff_parts -noise_cures 0
