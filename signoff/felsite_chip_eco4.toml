# release 1.3's layout with its supply pad straps cut into strips and its fill drawn at the kit's filler widths
include = ["signoff/felsite_chip.limits.toml", "signoff/felsite_chip.common.toml", "signoff/felsite_chip_eco3$variant.power.toml"]
name = "felsite_chip-eco4$variant"
# the sources of release 1.3, with ECO 3's patches applied, which make writes into the build
design = "$build/eco3/src/design.json"

[vars]
build = "build"
variant = ""

[files]
synth = "$build/eco3/build/synth/felsite_chip.v"
odb = "$build/eco4/final/felsite_chip.odb"
gds = "$build/eco4/final/felsite_chip.gds"

# the ECO changes TopMetal1 and TopMetal2 supply straps and the GDS's fill, and no cell or signal wire
[frozen]
start = "$build/eco3/final/felsite_chip.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "a metal ECO of the supply pad straps on release 1.3's final database"
