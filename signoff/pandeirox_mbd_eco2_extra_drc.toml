# The release 1.2 layout against the kit's extra DRC rules, which the sign-off configuration leaves out
# because they take hours at this size. Run with --only drc, outside CI.
include = "signoff/pandeirox_mbd_eco2.limits.toml"
name = "pandeirox_mbd_eco2"
design = "build/eco2/src/design.json"
patience = 3

[vars]
synth_dir = "build/eco2/synth"
pnr_dir = "build/eco2/pnr"

[files]
synth = "$synth_dir/pandeirox_mbd.v"
def = "$pnr_dir/final.def"
gds = "$pnr_dir/final.gds"

[decks]
extra_rules = true
