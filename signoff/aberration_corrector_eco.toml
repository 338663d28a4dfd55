# ============================================================================
# aberration_corrector_eco.toml : sign-off configuration of the library ECO
# ============================================================================

# The ECO database (make lib-eco), which the release 1.0 database became by
# hold buffers on the kit's standard-cell Liberty 0.1.4. One database serves
# a chip on either revision: the variant names the corner file, and nothing
# else differs.
#   signoff run signoff/aberration_corrector_eco.toml                      (0.1.4)
#   signoff run signoff/aberration_corrector_eco.toml -D revision=0p1p3    (0.1.3)
# The variable database names the flow variant judged: libeco, the ECO's
# result, by default; -D database=eco times the release database with the
# same corners, for the figures before the ECO (with --only, since the
# frozen check then compares the release database with itself).
include = ["signoff/aberration_corrector.limits.toml", "signoff/power_sources.toml",
           "signoff/aberration_corrector.common.toml", "signoff/corners_$revision.toml"]
name    = "aberration_corrector_eco-$revision"

[vars]
revision = "0p1p4"
database = "libeco"

[files]
synth = "build/flow/results/ihp-sg13g2/aberration_corrector/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/aberration_corrector/$database/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/aberration_corrector/$database/6_final.gds"

# ----------------------------------------------------------------------------
# Against the release database
# ----------------------------------------------------------------------------

# The ECO may add hold buffers and resize cells, and nothing else: the logic
# (sizes and buffers aside), the pins, their order on each edge, the outline,
# the clock tree and the place of every cell of the release stay.
[frozen]
start  = "build/flow/results/ihp-sg13g2/aberration_corrector/eco/6_final.odb"
keep   = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a timing ECO of the released database for another Liberty revision, by hold buffers and resizing only"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# Hold at +10 ps in every mode and corner: the chip's flat timing reads hold
# at a block's scan and port registers a few picoseconds worse than the
# block alone.
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_ns"
min    = 0.0
