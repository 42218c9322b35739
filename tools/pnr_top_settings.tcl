# Settings of the place-and-route tool's own for the top level, applied after each stage reads
# its database

proc tool_settings {} {
    # Repairs on global routes would buffer every net that runs over a partition against
    # crosstalk, which no limit of ours asks for: 6,321 buffers in one trial, which broke the
    # broadcast legs. Those cures stay off.
    set_signoff_parts -noise_cures 0
}
