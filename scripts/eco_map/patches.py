import os
# Patches of the drain-control change on the routed netlist, from the chosen patch points
import sys, json, math, pickle, re, random as _r
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulate import *

F = NL('final2.pkl'); N = NL('synth_eco2.pkl')
pos = pickle.load(open('pos.pkl', 'rb'))
DR = 'u_config.drain_request$_SDFFE_PP0P_'

# spare cells by island and kind
KIND_PIN = {'nand2': ('A', 'B'), 'nor2': ('A', 'B'), 'inv': ('A',), 'aoi21': ('A1', 'A2', 'B'),
            'oai21': ('A1', 'A2', 'B'), 'xor2': ('A', 'B'), 'buf': ('A',)}
free = {}
island_xy = {}
for name, (master, x, y, o) in pos.items():
    m = re.match(r'spare_(\d+)_(\w+?)_(\d)$', name)
    if m:
        free.setdefault(int(m.group(1)), {}).setdefault(m.group(2), []).append(name)
        island_xy.setdefault(int(m.group(1)), []).append((x, y))
island_xy = {k: (sum(p[0] for p in v) / len(v), sum(p[1] for p in v) / len(v)) for k, v in island_xy.items()}
for k in free:
    for kind in free[k]: free[k][kind].sort()

def driver_xy(net):
    if net in F.drv: return pos[F.drv[net][0]][1:3]
    return None

class Patch:
    def __init__(self, tag, anchor):
        self.tag = tag; self.anchor = anchor; self.gates = []; self.count = 0
    def net(self):
        self.count += 1
        return f'eco_{self.tag}_{self.count}'
    def gate(self, kind, ins):
        out = self.net(); self.gates.append([kind, list(ins), out]); return out

def literal_and(p, lits):
    """lits: (net, pol) with value net if pol else !net. Returns (signal, positive)."""
    pos_l = [n for n, q in lits if q]; neg_l = [n for n, q in lits if not q]
    while len(pos_l) + len(neg_l) > 1:
        if len(neg_l) >= 2:
            a, b = neg_l.pop(0), neg_l.pop(0); pos_l.append(p.gate('nor2', [a, b]))
        elif len(pos_l) >= 2:
            a, b = pos_l.pop(0), pos_l.pop(0); neg_l.append(p.gate('nand2', [a, b]))
        else:
            a = pos_l.pop(0); neg_l.append(p.gate('inv', [a]))
    return (pos_l[0], True) if pos_l else (neg_l[0], False)

def combine(p, X, form, lits):
    """New value for X: X | AND(lits) or X & !AND(lits)."""
    q, positive = literal_and(p, lits)
    if form == 'or':
        if positive:
            return p.gate('inv', [p.gate('nor2', [X, q])])
        return p.gate('nand2', [p.gate('inv', [X]), q])
    if positive:
        return p.gate('nor2', [p.gate('inv', [X]), q])
    return p.gate('inv', [p.gate('nand2', [X, q])])

_depth = {}
def depth(net):
    """Gates from the nearest register or port, a rough stand-in for arrival."""
    stack = [net]
    while stack:
        n = stack[-1]
        if n in _depth: stack.pop(); continue
        if n not in F.drv: _depth[n] = 0; stack.pop(); continue
        g, pin = F.drv[n]; cell, pm = F.insts[g]
        if SEQ.match(cell) or cell not in F.funcs: _depth[n] = 0; stack.pop(); continue
        ins = [m for q, m in pm.items() if F.pins[cell].get(q) == 'input']
        miss = [m for m in ins if m not in _depth]
        if miss: stack.extend(miss); continue
        _depth[n] = 1 + max([_depth[m] for m in ins] or [0]); stack.pop()
    return _depth[net]

ARR = {}
for line in open('arrivals.txt'):
    n, a, sl = line.split()
    ARR[n] = float(a)

def combine_timed(p, X, form, lits):
    """X | (DRAIN & lits) or X & !(DRAIN & lits), with the latest literal and X through two gates."""
    lits = sorted(lits, key=lambda l: ARR.get(l[0], 0.0))
    late, early = lits[-1], [(DN, 0)] + lits[:-1]
    e, e_pos = literal_and(p, early)
    en = p.gate('inv', [e]) if e_pos else e          # !E
    ep = e if e_pos else p.gate('inv', [e])           # E
    net, pol = late
    if form == 'or':
        if pol:
            return p.gate('inv', [p.gate('aoi21', [ep, net, X])])
        return p.gate('oai21', [en, net, p.gate('inv', [X])])
    if pol:
        return p.gate('aoi21', [ep, net, p.gate('inv', [X])])
    return p.gate('inv', [p.gate('oai21', [en, net, X])])

patches = []; moves = []   # moves: (old net, new net, loads to keep on old)
DN = 'eco_drain_n'         # QN of the drain register, distributed to the banks

# banks
# the patch point of each bank, as the verified search chose it
SELECTED = json.load(open(os.environ.get('ECO_BANK_PATCHES', 'bank_patches.json')))
choice = {}
for b in range(16):
    sols = [SELECTED[str(b)]] if str(b) in SELECTED else []
    choice[b] = sols
def bank_patch(b, k):
    _, _, X, form, g = choice[b][k]
    p = Patch(f'bank{b}', driver_xy(X))
    lits = [(DN, 0)] + [tuple(l) for l in g]
    new = combine_timed(p, X, form, [tuple(l) for l in g])
    return p, (X, new)

def qn(inst): return F.insts[inst][1]['QN']
link = 'u_config.u_link.'
RESET = 'net7292'
# core configuration: the drain register's write enable and next state
# The enable is decoded from register outputs alone (state ACCESS, a write, out of reset,
# the fabric not in reset, word 0x105), so that it is ready early in the cycle.
Wlits = [(qn(link + 'state[0]$_SDFFE_PP0P_'), 0), (qn(link + 'state[1]$_SDFFE_PP0P_'), 1),
         (qn(link + 'access_write$_SDFF_PP0_'), 0), ('_052923_', 1),
         (qn(link + 'u_fabric_reset_sync.stage2$_DFF_P_'), 1)]
for k in range(10):
    Wlits.append((qn(link + f'access_address[{k}]$_SDFF_PP0_'), 0 if (0x105 >> k) & 1 else 1))
cfg = Patch('config', pos['u_config.u_link.access_address[0]$_SDFF_PP0_'][1:3])
# existing exact terms: word bits 7:4 zero, bits 9:8 equal to 01, and state ACCESS
a105_lits = [('_027800_', 1), ('_036719_', 1)] + [(qn(link + f'access_address[{k}]$_SDFF_PP0_'), 0 if (0x105 >> k) & 1 else 1) for k in range(4)]
a105, a105_pos = literal_and(cfg, a105_lits)
if not a105_pos: a105 = cfg.gate('inv', [a105])
# The core reset needs no term here: the next state below is 0 in reset anyway. A
# fabric reset does not stop a register write that is under way (the sequencer's clear
# acts on the next state only).
w, w_pos = literal_and(cfg, [(a105, 1), ('_027766_', 1), (qn(link + 'access_write$_SDFF_PP0_'), 0)])
wp = w if w_pos else cfg.gate('inv', [w])
wn = cfg.gate('inv', [w]) if w_pos else w
t1 = cfg.gate('nor2', [wp, DN + '_root'])         # !W & q, q from the root buffer of DRAIN
t2 = cfg.gate('nor2', [wn, '_019990_'])           # W & wdata[0]
# core reset: a buffer of the reset tree below the scan-mode bypass, beside the unit
hold = cfg.gate('nor2', [t1, t2])                 # !(t1 | t2)
dnext = cfg.gate('buf', [cfg.gate('nor2', [RESET, hold])])
cfgd = Patch('drain', None)
# read data, bit 1: ID bit 1 is now 1
rd = Patch('read', pos['u_config.u_link.acknowledge_rdata[0]$_DFF_P_'][1:3])
r1 = combine(rd, '_036752_', 'andnot', [('_036736_', 0)])
# read data, bit 0: ID bit 0 is now 0, and CONTROL reads DRAIN
# Patched at the register's data input: Q is a register read being answered (no clear of
# the acknowledge, not a node-table read), T1 a read of ID, T2 a read of CONTROL with DRAIN.
rs = [n for n in F.insts if n.startswith(link + 'reset_settled')][0]
s0 = rd.gate('inv', [qn(link + 'state[0]$_SDFFE_PP0P_')])
s1 = rd.gate('inv', [qn(link + 'state[1]$_SDFFE_PP0P_')])
clear = rd.gate('nand2', [qn(rs), qn(link + 'u_fabric_reset_sync.stage2$_DFF_P_')])
q = rd.gate('aoi21', [s0, s1, clear])
t1, t1_pos = literal_and(rd, [(q, 1), ('_036736_', 0)])
t1n = rd.gate('inv', [t1]) if t1_pos else t1
t2, t2_pos = literal_and(rd, [(q, 1), (a105, 1), (DN, 0)])
t2p = t2 if t2_pos else rd.gate('inv', [t2])
d0 = F.insts[link + 'acknowledge_rdata[0]$_DFF_P_'][1]['D']
r0 = rd.gate('inv', [rd.gate('aoi21', [d0, t1n, t2p])])
moves += [('_036752_', r1), (d0, r0)]
for b in range(16):
    if not choice[b]: print('no patch for bank', b); continue
    p, mv = bank_patch(b, 0); patches.append(p); moves.append(mv)
patches += [cfg, cfgd, rd]

def apply(F, patches, moves, dn_driver):
    """Returns a modified copy of the netlist instances for simulation."""
    insts = {k: (v[0], dict(v[1])) for k, v in F.insts.items()}
    # moves first: every existing load of X goes to X'
    for old, new in moves:
        for inst, pin in F.loads.get(old, []):
            insts[inst][1][pin] = new
    for p in patches:
        for kind, ins, out in p.gates:
            if kind == 'buf': cell = 'BUFx12f_ASAP7_75t_R'
            else: cell = {'nand2': 'NAND2x1_ASAP7_75t_R', 'nor2': 'NOR2x1_ASAP7_75t_R', 'inv': 'INVx2_ASAP7_75t_R',
                    'aoi21': 'AOI21x1_ASAP7_75t_R', 'oai21': 'OAI21x1_ASAP7_75t_R', 'xor2': 'XOR2x2_ASAP7_75t_R'}[kind]
            insts['sim_' + out] = (cell, dict(zip(KIND_PIN[kind], ins), Y=out))
    insts['sim_drain_flop'] = ('DFFHQNx1_ASAP7_75t_R', {'D': dnext, 'QN': DN})
    insts['sim_drain_root'] = ('BUFx12f_ASAP7_75t_R', {'A': DN, 'Y': DN + '_root'})
    return insts

pickle.dump((patches, moves, dnext), open('eco_patch.pkl', 'wb'))
import os
if __name__ == '__main__' and not os.environ.get('NOVERIFY'):
    G = NL.__new__(NL)
    G.funcs, G.pins = F.funcs, F.pins
    G.insts = apply(F, patches, moves, None)
    G.drv = {}; G.loads = {}
    for name, (cell, pm) in G.insts.items():
        io = G.pins.get(cell, {})
        for pn, n in pm.items():
            if io.get(pn) == 'output' or (cell.startswith('fake') and pn.startswith('rd_out')): G.drv[n] = (name, pn)
            else: G.loads.setdefault(n, []).append((name, pn))
    G.regs = {n: v for n, v in G.insts.items() if re.match(r'^(DFF|SDF)', v[0])}
    print('gates', sum(len(p.gates) for p in patches), {p.tag: len(p.gates) for p in patches})
    # every register of the resynthesized netlist against the patched one
    bad_total = {}
    for seed in (int(os.environ.get('SEED', '101')),):
        rng = _r.Random(seed)
        addrs = [(rng.choice([0x100, 0x105, 0x104, 0x101, 0x185, 0x305]) if rng.random() < 0.6 else rng.getrandbits(10)) for p in range(NPAT)]
        fixed = {}
        for k in range(10):
            bits = sum(((a >> k) & 1) << p for p, a in enumerate(addrs))
            fixed[f'u_config.u_link.access_address[{k}]$_SDFF_PP0_'] = (lambda rng, b=bits: b)
        for r in N.regs:
            if 'free_chunks' in r: fixed[r] = lambda rng: rng.getrandbits(NPAT) & rng.getrandbits(NPAT) & rng.getrandbits(NPAT)
        fv = make_free(seed, fixed)
        # the drain register is the simulation flop in the patched netlist
        def fv2(key, fv=fv):
            if key[0] == 'inst' and key[1] == 'sim_drain_flop': key = ('inst', DR, key[2])
            return fv(key)
        sG = Sim(G, fv2); sN = Sim(N, fv)
        for r in [x for x in N.regs if x.startswith(os.environ.get('PREFIX', ''))]:
            gname = r if r != DR else 'sim_drain_flop'
            if gname not in G.insts: bad_total[r] = 'missing'; continue
            if sG.get(G.insts[gname][1]['D']) != sN.get(N.insts[r][1]['D']):
                bad_total[r] = bad_total.get(r, 0) + 1
    print('registers that differ:', len(bad_total), list(bad_total.items())[:20])
    pickle.dump((patches, moves, dnext), open('eco_patch.pkl', 'wb'))
