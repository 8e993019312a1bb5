# laypnr setting for the top's routing stages, sourced before global routing

# laypnr buffers every net into or over a hardened block against crosstalk, which no limit of ours
# asks for: at the top that took 6,800 buffers on the spine's buses. The setting is kept in the
# database for the later stages.
set_signoff_parts -noise_cures 0
