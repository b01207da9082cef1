# laypnr: no buffers against crosstalk, which no limit asks for. Its cures
# also take every wire over a hardened block, and the top has eight of them.
set_signoff_parts -noise_cures 0
