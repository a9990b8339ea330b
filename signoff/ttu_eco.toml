design = "design.json"

[files]
synth = "build/synth_lost/ttu.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "STATUS bit 8 is carried by spare cells of the base in metal only"
