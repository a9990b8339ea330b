"""Shapes of two GDS files compared layer by layer (flattened XOR of the top cells).

Usage: $PYTHON_EXE scripts/gds_same.py A.gds B.gds
Prints each layer's polygon counts and the polygons of their XOR, then GDS SAME (exit 0) or
GDS DIFFERENT (exit 1). Two streams of one database differ as bytes (dates, order) and hold
the same shapes.
"""
import sys
import klayout.db as db
a, b = db.Layout(), db.Layout()
a.read(sys.argv[1]); b.read(sys.argv[2])
ta, tb = a.top_cell(), b.top_cell()
la = {(i.layer, i.datatype): idx for idx, i in [(k, a.get_info(k)) for k in a.layer_indexes()]}
lb = {(i.layer, i.datatype): idx for idx, i in [(k, b.get_info(k)) for k in b.layer_indexes()]}
bad = 0
print(f"top cells {ta.name} {tb.name}; dbu {a.dbu} {b.dbu}")
if ta.name != tb.name or a.dbu != b.dbu:
    bad += 1
for key in sorted(set(la) | set(lb)):
    ra = db.Region(ta.begin_shapes_rec(la[key])) if key in la else db.Region()
    rb = db.Region(tb.begin_shapes_rec(lb[key])) if key in lb else db.Region()
    x = ra ^ rb
    n = x.count()
    if n:
        bad += 1
    print(f"layer {key[0]}/{key[1]}: {ra.count()} and {rb.count()} polygons, {n} in the XOR")
print("GDS SAME" if bad == 0 else f"GDS DIFFERENT on {bad} layers")
sys.exit(0 if bad == 0 else 1)
