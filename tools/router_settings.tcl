# The repair on global routes would also buffer nets against their neighbours' coupling, which no
# limit of the block asks for. Left on, it put 19,435 buffers into 16,736 nets of the top and
# overflowed the spine.
set_signoff_parts -noise_cures 0
