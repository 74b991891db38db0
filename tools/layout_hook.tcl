# Layout tool settings

# Turn off the repair's buffering against crosstalk, which answers no limit of
# the project's and took thousands of buffers at a larger top.
set_signoff_parts -noise_cures 0
