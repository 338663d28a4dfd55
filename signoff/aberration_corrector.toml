# ============================================================================
# aberration_corrector.toml : sign-off configuration of the released block
# ============================================================================

# Release 1.0 database, timed with the flow platform's standard-cell Liberty
# (revision 0.1.3), the default corners of the kit in the sign-off.
include = ["signoff/aberration_corrector.limits.toml", "signoff/power_sources.toml",
           "signoff/aberration_corrector.common.toml"]

[files]
synth = "build/flow/results/ihp-sg13g2/aberration_corrector/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/aberration_corrector/eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/aberration_corrector/eco/6_final.gds"
