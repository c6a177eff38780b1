# Cayambe-ACQ after the revised-kit ECO on the frozen database
include = ["signoff/cayambe_acq_eco.limits.toml", "signoff/cayambe_acq_design.toml"]

[files]
synth = "build/cayambe_acq/synth.v"
odb = "build/cayambe_acq_eco/final.odb"
gds = "build/cayambe_acq_eco/final.gds"

# the revised kit's extraction rules: wire capacitance 10% up on met1 and met2, 6% on met3 to met5
[[corner]]
name = "ss_100C_1v60"
rcx = "build/kit_revised/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/kit_revised/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/kit_revised/rules.openrcx.sky130A.min.calibre"

[frozen]
start = "build/cayambe_acq/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
reason = "the ECO sizes, buffers and swaps cells in place and reroutes their nets; ports, pins, outline, logic and every other cell's place stay as frozen"
