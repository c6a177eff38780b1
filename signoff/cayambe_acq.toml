# Cayambe-ACQ, the flat level as implemented
include = ["signoff/cayambe_acq.limits.toml", "signoff/cayambe_acq_design.toml"]

[files]
synth = "build/cayambe_acq/synth.v"
odb = "build/cayambe_acq/final.odb"
gds = "build/cayambe_acq/final.gds"

# release 1.1 keeps one FFT path and one energy squaring pipeline
[[goal]]
figure = "synth_cells"
max = 40000
