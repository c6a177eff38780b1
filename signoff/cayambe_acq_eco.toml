# Cayambe-ACQ after the revised-kit ECO on the frozen database
include = ["signoff/cayambe_acq_eco.limits.toml", "signoff/cayambe_acq_design.toml", "signoff/cayambe_acq_eco_frozen.toml"]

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

# The ECO may change at most 5% of the frozen design's standard cells: added, removed, resized
# and moved cells over the frozen count, taken as the ECO's placed cells less those it added,
# plus those it removed. Fill, decap and taps are in neither count. placed_cells counts antenna
# diodes and cells_added does not, so the ECO's new diodes stay in the denominator; make
# eco-changes counts them as added, in its report.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0
