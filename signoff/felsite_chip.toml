# the variant -bist takes its power workload from the march of memory BIST
include = ["signoff/felsite_chip.limits.toml", "signoff/felsite_chip.common.toml", "signoff/felsite_chip$variant.power.toml"]
name = "felsite_chip$variant"
design = "design.json"

# the build folder that every file below comes from; make passes its own with -D build=FOLDER
[vars]
build = "build"
variant = ""

[files]
synth = "$build/synth/felsite_chip.v"
odb = "$build/final/felsite_chip.odb"
gds = "$build/final/felsite_chip.gds"

# the extra rules are left out over 10,000 cells, as at a release
[decks]
extra_rules = false
