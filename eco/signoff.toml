design = "build/eco/design.json"

[files]
synth = "build/eco/tce_top/synth.v"
def = "build/tce_top/eco/final.def"
gds = "build/tce_top/eco/final.gds"

[frozen]
start = "build/tce_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "the ECO rewires spare cells of the base layout in metal alone, and routes only the nets that it changes, on M1 to M7"

[[fault]]
patch = "tests/faults/release_1_4_start.patch"
fails = "bench"
