include = ["signoff/oeiras_svd.limits.toml", "signoff/oeiras_svd_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/oeiras_svd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
