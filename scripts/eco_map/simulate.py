import os
import re, pickle, random
NPAT = 512
MASK = (1 << NPAT) - 1
SEQ = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|fake|TIE|DECAP|FILL|TAP)')
_cache = {}
def pyexpr(f):
    f = f.replace('!', ' ~').replace('*', '&').replace('+', '|')
    f = re.sub(r'\)\s*\(', ') & (', f)
    f = re.sub(r'(\w)\s+(\(|~|\w)', r'\1 & \2', f)
    f = re.sub(r'\)\s+(\w|~)', r') & \1', f)
    return f.strip()
class NL:
    def __init__(self, pkl):
        self.funcs, self.pins, self.insts, _ = pickle.load(open(pkl, 'rb'))
        self.drv = {}; self.loads = {}
        for name, (cell, pm) in self.insts.items():
            io = self.pins.get(cell, {})
            for p, n in pm.items():
                if io.get(p) == 'output' or (cell.startswith('fake') and p.startswith('rd_out')): self.drv[n] = (name, p)
                else: self.loads.setdefault(n, []).append((name, p))
        self.regs = {n: v for n, v in self.insts.items() if re.match(r'^(DFF|SDF)', v[0])}
    def fn(self, cell, p):
        k = (cell, p)
        if k not in _cache: _cache[k] = compile(pyexpr(self.funcs[cell][p]), cell, 'eval')
        return _cache[k]
class Sim:
    def __init__(self, nl, free_value, override=None):
        self.nl = nl; self.val = {}; self.fv = free_value; self.ov = override or {}
    def get(self, net):
        nl = self.nl
        if net in self.val: return self.val[net]
        stack = [net]
        while stack:
            n = stack[-1]
            if n in self.val: stack.pop(); continue
            if n in self.ov:
                ov = self.ov[n]
                if callable(ov):
                    deps = ov.deps
                    miss = [d for d in deps if d not in self.val]
                    if miss: stack.extend(miss); continue
                    self.val[n] = ov(self) & MASK; stack.pop(); continue
                self.val[n] = ov & MASK; stack.pop(); continue
            if n not in nl.drv:
                self.val[n] = self.fv(('port', n)); stack.pop(); continue
            inst, p = nl.drv[n]; cell, pm = nl.insts[inst]
            if cell.startswith('TIEHI'): self.val[n] = MASK; stack.pop(); continue
            if cell.startswith('TIELO'): self.val[n] = 0; stack.pop(); continue
            if SEQ.match(cell) or cell not in nl.funcs or p not in nl.funcs[cell]:
                self.val[n] = self.fv(('inst', inst, p)); stack.pop(); continue
            ins = [pm[q] for q in nl.pins[cell] if nl.pins[cell][q] == 'input' and q in pm]
            miss = [x for x in ins if x not in self.val]
            if miss: stack.extend(miss); continue
            env = {q: self.val[pm[q]] for q in nl.pins[cell] if nl.pins[cell][q] == 'input' and q in pm}
            self.val[n] = eval(nl.fn(cell, p), {}, env) & MASK
            stack.pop()
        return self.val[net]
def make_free(seed, fixed=None):
    rng = random.Random(seed); memo = {}
    fixed = fixed or {}
    def fv(key):
        # registers by instance name (QN pins carry the inverted value)
        if key[0] == 'inst':
            inst, p = key[1], key[2]
            base = ('reg', inst) if p in ('QN', 'Q') else ('pin', inst, p)
            if base not in memo:
                memo[base] = fixed[inst](rng) if inst in fixed else rng.getrandbits(NPAT)
            v = memo[base]
            return (MASK ^ v) if p == 'QN' else v
        if key not in memo: memo[key] = rng.getrandbits(NPAT)
        return memo[key]
    return fv
