design = "build/eco/design.json"

[files]
synth = "build/eco/tce_top/synth.v"
def = "build/tce_top/eco/final.def"
gds = "build/tce_top/eco/final.gds"

[frozen]
start = "build/tce_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the ECO rewires spare cells of the base layout in metal alone and routes only the nets that it changes, on the signal layers M2 to M7; V7 and the grid's M8, V8 and M9 stay as in the base. M1 is not held: its shapes stay as in the base, but each new V1 via puts its M1 enclosure on a cell pin, which counts as a change of M1"

[[fault]]
patch = "tests/faults/release_1_4_start.patch"
fails = "bench"
