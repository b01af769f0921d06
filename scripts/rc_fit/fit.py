"""Fits extracted wire capacitance per routed layer, and compares extraction
with global-route and placement estimates. Reads rt_caps.txt, gr_caps.txt,
pl_caps.txt and lens.txt from the current folder (see README.rst)."""
import statistics
import numpy as np

def caps(name):
    out = {}
    for line in open(name):
        p = line.split()
        if len(p) >= 3:
            out[p[0]] = float(p[1]) - float(p[2])
    return out

rt = caps("rt_caps.txt")
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
X, Y = [], []
for line in open("lens.txt"):
    p = line.split()
    name = p[0].replace("\\", "")
    lengths = dict(kv.split("=") for kv in p[1:])
    if name not in rt or "clk" in name:
        continue
    row = [float(lengths.get(k, 0)) for k in layers]
    if sum(row) < 20:
        continue
    X.append(row + [1.0])
    Y.append(rt[name] * 1e15)
fit = np.linalg.lstsq(np.array(X), np.array(Y), rcond=None)[0]
print(f"{len(Y)} nets; fF/um", dict(zip(layers + ["constant fF"], np.round(fit, 4))))

for estimate in ("gr_caps.txt", "pl_caps.txt"):
    est = caps(estimate)
    rows = [(est[n], rt[n]) for n in est if n in rt and "clk" not in n and est[n] > 2e-15]
    print(estimate, "sum ratio %.3f" % (sum(r[1] for r in rows) / sum(r[0] for r in rows)))
    for lo, hi in [(2, 5), (5, 20), (20, 50), (50, 100), (100, 1e6)]:
        sel = sorted(r[1] / r[0] for r in rows if lo <= r[0] * 1e15 < hi)
        if sel:
            print("  %g-%g fF: %d nets, median %.3f, 90th percentile %.3f"
                  % (lo, hi, len(sel), statistics.median(sel), sel[int(0.9 * len(sel))]))
