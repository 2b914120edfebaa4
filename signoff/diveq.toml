# Sign-off configuration of diveq
include = "signoff/diveq_design.toml"
name = "diveq"

# The kit's extra DRC rules are left out of every run: at about 105,000 cells two of their decks run flat on one
# thread and had not finished after two hours on run 11, and the kit's release practice leaves them out above
# 10,000 cells. The main decks (front end, back end, wells) run in full and allow no marker.
[decks]
extra_rules = false
