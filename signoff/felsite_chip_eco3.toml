# release 1.2's layout with pass two's shadow copy taken at the replay of every frame's row 0
include = ["signoff/felsite_chip.limits.toml", "signoff/felsite_chip.common.toml", "signoff/felsite_chip_eco3$variant.power.toml"]
name = "felsite_chip-eco3$variant"
# the RTL, bench and cases with the ECO's patches applied, which make writes into the build
design = "$build/eco3/src/design.json"

[vars]
build = "build"
variant = ""

[files]
synth = "$build/eco3/build/synth/felsite_chip.v"
odb = "$build/eco3/final/felsite_chip.odb"
gds = "$build/eco3/final/felsite_chip.gds"

[frozen]
start = "$build/eco2/final/felsite_chip.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  # the register whose next state the ECO changes, and the one gate of its old cone that fed nothing else, both
  # listed in the ECO's record (eco3/pnr/patch_record.txt)
  "u_core.u_p2t.load_pass2", "_42822_",
]
reason = "a functional ECO on release 1.2's final database that gives one register a new next state"

# the extra rules are left out over 10,000 cells, as at a release
[decks]
extra_rules = false
