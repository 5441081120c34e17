# Motion estimator sign-off configuration, release 1.0
include = ["signoff/ime.limits.toml", "signoff/ime.sources.toml", "signoff/ime.common.toml",
  "signoff/ime.crossings.toml", "signoff/ime.modes.toml"]
design = "design.json"

[files]
synth = "$build/synth/ime.v"
def = "$build/final/ime.def"
gds = "$build/final/ime.gds"

