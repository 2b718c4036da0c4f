# release 1.0's layout with the north banks' periphery straps widened on the routed database
include = ["signoff/felsite_chip.limits.toml", "signoff/felsite_chip.common.toml", "signoff/felsite_chip$variant.power.toml"]
name = "felsite_chip-eco1$variant"
design = "design.json"

[vars]
build = "build"
variant = ""

[files]
synth = "$build/synth/felsite_chip.v"
odb = "$build/eco1/final/felsite_chip.odb"
gds = "$build/eco1/final/felsite_chip.gds"

# the ECO changes supply straps and vias and reroutes the signal nets beside them, and no cell
[frozen]
start = "$build/final/felsite_chip.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "a metal ECO of the power grid on release 1.0's routed database"

# the extra rules are left out over 10,000 cells, as at a release
[decks]
extra_rules = false
