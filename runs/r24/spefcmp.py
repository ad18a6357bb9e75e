#!/usr/bin/env python3
"""Per-net total capacitance of two SPEF files: quantiles of the ratio, totals, largest changes"""
import sys
def caps(path):
    d = {}
    names = {}
    with open(path) as f:
        for line in f:
            if line.startswith('*') and line[1:2].isdigit() and not d and ' ' in line:
                k, v = line.split(None, 1); names[k] = v.strip()
            elif line.startswith('*D_NET'):
                _, n, c = line.split()
                d[names.get(n, n)] = float(c)
    return d
a = caps(sys.argv[1]); b = caps(sys.argv[2])
common = [n for n in a if n in b and b[n] > 0]
r = sorted(a[n] / b[n] for n in common)
print('nets', len(a), len(b), 'common', len(common))
for q in (0.01, 0.05, 0.25, 0.5, 0.75, 0.95, 0.99):
    print('ratio q%.2f %.3f' % (q, r[int(q * (len(r) - 1))]))
print('total cap a %.1f b %.1f' % (sum(a.values()), sum(b.values())))
big = sorted(common, key=lambda n: -abs(a[n] - b[n]))[:10]
for n in big: print(n, a[n], b[n])
