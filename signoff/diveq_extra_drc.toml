# The kit's extra DRC rules on the finished GDS, run apart from every sign-off because they take hours (make
# drc-extra); the rest is the sign-off configuration itself
include = "signoff/diveq_design.toml"
name = "diveq"

[decks]
extra_rules = true
