# ============================================================================
# pnr_settings.tcl : laypnr settings that the layout database keeps
# ============================================================================

# Repair buffers nets into hardened blocks and wires over them against
# crosstalk, which no limit of the project asks for. At the top this put
# 4,337 buffers into the channels at global route; with it off, 2.
set_signoff_parts -noise_cures 0
