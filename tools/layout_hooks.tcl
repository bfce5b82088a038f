# ===========================================================================
# layout_hooks.tcl : layout tool settings outside OpenROAD's commands
# ===========================================================================

# laypnr's repairs buffer nets that run over hardened blocks against
# crosstalk, which no limit of the specification asks for. At the top one
# repair_design on global routes inserted 11,615 such buffers (RSZ-9972,
# 10,675 nets into or over blocks) and took the overflow from 55 to 5,435
# tracks. The setting is kept in the database, so later stages keep it.
set_signoff_parts -noise_cures 0
