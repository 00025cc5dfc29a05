import os
import sys, math, pickle, re
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulate import *
F = NL('final2.pkl')
pos = pickle.load(open('pos.pkl', 'rb'))
class Patch: pass
patches, moves, dnext = pickle.load(open('eco_patch.pkl', 'rb'))
KIND_PIN = {'nand2': ('A', 'B'), 'nor2': ('A', 'B'), 'inv': ('A',), 'aoi21': ('A1', 'A2', 'B'),
            'oai21': ('A1', 'A2', 'B'), 'xor2': ('A', 'B'), 'buf': ('A',)}
free = {}; isl = {}
for name, (master, x, y, o) in pos.items():
    m = re.match(r'spare_(\d+)_([a-z0-9]+)_(\d)$', name)
    if m:
        free.setdefault(int(m.group(1)), {}).setdefault(m.group(2), []).append(name)
        isl.setdefault(int(m.group(1)), []).append((x, y))
isl = {k: (sum(p[0] for p in v) / len(v), sum(p[1] for p in v) / len(v)) for k, v in isl.items()}
for k in free:
    for kind in free[k]: free[k][kind].sort()
def take(kind, at):
    order = sorted(isl, key=lambda k: math.hypot(isl[k][0] - at[0], isl[k][1] - at[1]))
    for k in order:
        if free[k].get(kind):
            return free[k][kind].pop(0)
    raise SystemExit(f'no spare {kind} left')
DN = 'eco_drain_n'
edits = []   # (inst, pin, net)
used = []
# drain register
# the register stands in the middle of the banks, so that DRAIN reaches each of them in time
bank_pts = [p.anchor for p in patches if p.tag.startswith('bank')]
centre = (sum(p[0] for p in bank_pts) / len(bank_pts), sum(p[1] for p in bank_pts) / len(bank_pts))
flop = take('sdfh', centre)
used.append((flop, 'drain register'))
edits += [(flop, 'D', dnext), (flop, 'QN', DN)]
# gates of every patch, near the driver of the net they patch
loads_dn = []
def island_for(kinds, at):
    need = {}
    for k in kinds: need[k] = need.get(k, 0) + 1
    order = sorted(isl, key=lambda k: math.hypot(isl[k][0] - at[0], isl[k][1] - at[1]))
    for k in order[:4]:
        if all(len(free[k].get(kind, [])) >= c for kind, c in need.items()):
            return isl[k]
    return at
for p in patches:
    if p.anchor is not None and p.tag.startswith('bank'):
        p.anchor = island_for([g[0] for g in p.gates], p.anchor)
    for n, (kind, ins, out) in enumerate(p.gates):
        # the register's next-state gates stand beside it, the decode beside the address
        at = pos[flop][1:3] if p.tag == 'drain' else p.anchor
        cell = take(kind, at); used.append((cell, p.tag))
        for pin, net in zip(KIND_PIN[kind], ins):
            edits.append((cell, pin, net))
        edits.append((cell, 'Y', out))
# distribution of DRAIN (active low) to the banks: one buffer per group of banks
groups = {}
for i, (cell, pin, net) in enumerate(edits):
    if net == DN and pin != 'QN':
        tag = [t for c, t in used if c == cell][0]
        if tag.startswith('bank'):
            x, y = pos[cell][1:3]
            g = (0 if x < 70 else 1 if x < 130 else 2 if x < 185 else 3, 0 if y < 72 else 1)
            groups.setdefault(g, []).append(i)
# a root buffer beside the register, then one buffer for each group of banks
fx, fy = pos[flop][1:3]
root = take('buf', (fx, fy)); used.append((root, 'DRAIN buffer, root'))
edits += [(root, 'A', DN), (root, 'Y', DN + '_root')]
# the read-back gate is far away in the configuration unit: it takes the root buffer
for i, (cell, pin, net) in enumerate(edits):
    if net == DN and pin != 'QN' and [t for c, t in used if c == cell][0] == 'read':
        edits[i] = (cell, pin, DN + '_root')
for g, idx in sorted(groups.items()):
    cx = sum(pos[edits[i][0]][1] for i in idx) / len(idx); cy = sum(pos[edits[i][0]][2] for i in idx) / len(idx)
    buf = take('buf', (cx, cy)); used.append((buf, f'DRAIN buffer, group {g[0]}{g[1]}'))
    net = f'{DN}_{g[0]}{g[1]}'
    edits.append((buf, 'A', DN + '_root')); edits.append((buf, 'Y', net))
    for i in idx: edits[i] = (edits[i][0], edits[i][1], net)
# the far loads of the root (the register's own next state and the read-back, beside the
# configuration unit) take the output of the nearest group buffer, which keeps the root short
group_out = {}
for cell, pin, net in edits:
    if pin == 'Y' and net.startswith(DN + '_') and net != DN + '_root':
        group_out[net] = pos[cell][1:3]
tags = dict(used)
for i, (cell, pin, net) in enumerate(edits):
    if net == DN + '_root' and pin != 'Y' and tags.get(cell) in ('config', 'read'):
        x, y = pos[cell][1:3]
        near = min(group_out, key=lambda n: math.hypot(group_out[n][0] - x, group_out[n][1] - y))
        edits[i] = (cell, pin, near)
# the core reset as the register's neighbours see it: the copy of the reset net nearest to it
fx, fy = pos[flop][1:3]
pickle.dump((edits, used, moves), open('eco_edits.pkl', 'wb'))
for c, t in used: print(c, pos[c][0], t)
print(len(used), 'cells')
