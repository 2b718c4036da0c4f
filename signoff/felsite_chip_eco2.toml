# release 1.1's layout with the cells whose outputs drive nothing removed on its final database
include = ["signoff/felsite_chip.limits.toml", "signoff/felsite_chip.common.toml", "signoff/felsite_chip$variant.power.toml"]
name = "felsite_chip-eco2$variant"
design = "design.json"

[vars]
build = "build"
variant = ""

[files]
synth = "$build/synth/felsite_chip.v"
odb = "$build/eco2/final/felsite_chip.odb"
gds = "$build/eco2/final/felsite_chip.gds"

[frozen]
start = "$build/eco1/final/felsite_chip.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The removed cells, each listed in the ECO's record (eco2/pnr/removed_cells.txt) with the cells that it drove.
except = [
  # the tie cell that held the eight scan_out pads low before the chains were stitched, and the 57 repair
  # buffers and inverters that placement put on its net; the stitch moved the pads to the chain tails
  "_44048_", "rebuffer392", "rebuffer484", "rebuffer1154", "rebuffer1155", "rebuffer1175", "rebuffer1177",
  "rebuffer1180", "rebuffer1185", "rebuffer1193", "rebuffer1197", "rebuffer1199", "rebuffer1208", "rebuffer1209",
  "rebuffer1210", "rebuffer1211", "rebuffer1212", "rebuffer1258", "rebuffer1517", "rebuffer1520", "rebuffer1530",
  "rebuffer1598", "rebuffer1603", "rebuffer1615", "rebuffer1626", "rebuffer1662", "rebuffer1665", "rebuffer1676",
  "rebuffer1682", "rebuffer1683", "rebuffer1817", "rebuffer2026", "rebuffer2228", "rebuffer2229", "rebuffer2287",
  "rebuffer2313", "rebuffer2317", "rebuffer2329", "rebuffer8967", "rebuffer8968", "rebuffer8969", "rebuffer8980",
  "rebuffer9009", "rebuffer9011", "rebuffer9023", "rebuffer9024", "rebuffer9074", "rebuffer9080", "rebuffer9088",
  "rebuffer9089", "rebuffer9090", "rebuffer9091", "rebuffer9092", "rebuffer9093", "rebuffer9099", "rebuffer9100",
  "rebuffer9101", "rebuffer9102",
  # the repair inverter toward the scan input of u_mbist.bist_active, which scan swap had joined to its own output
  # until the chain was stitched, and the slew buffer that repair put in front of it
  "rebuffer5833", "load_slew14838",
]
reason = "an ECO on release 1.1's final database that removes the cells whose outputs drive nothing, each one of them listed under except, and fills their sites"

# the extra rules are left out over 10,000 cells, as at a release
[decks]
extra_rules = false
