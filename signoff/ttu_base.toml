design = "design.json"

[files]
synth = "build/synth/ttu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
