# laypnr settings after placement

# Turn off the cures of nets that neighbours could throw. No limit asks for them, and they cost
# thousands of buffers on a large top.
set_signoff_parts -noise_cures 0
