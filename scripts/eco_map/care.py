import os
import sys, itertools, time; sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulate import *
F = NL('final.pkl'); N = NL('synth_eco.pkl')
DR = 'u_config.drain_request$_SDFFE_PP0P_'
def bias(rng): return rng.getrandbits(NPAT) & rng.getrandbits(NPAT) & rng.getrandbits(NPAT)
def setup(b, seed):
    pre = f'g_bank[{b}].u_bank.'
    regs = [r for r in N.regs if r.startswith(pre) and r in F.insts]
    fixed = {r: bias for r in regs if 'free_chunks' in r}
    f0 = dict(fixed); f0[DR] = lambda rng: 0
    fv = make_free(seed, f0); sF = Sim(F, fv); sN = Sim(N, fv)
    ok = [r for r in regs if sF.get(F.insts[r][1]['D']) == sN.get(N.insts[r][1]['D'])]
    f1 = dict(fixed); f1[DR] = lambda rng: MASK   # DRAIN on everywhere
    fv = make_free(seed + 1, f1); sN = Sim(N, fv)
    gold = {r: sN.get(N.insts[r][1]['D']) for r in ok}
    sF = Sim(F, fv)
    for r in ok: sF.get(F.insts[r][1]['D'])
    return regs, ok, gold, fv, sF
def care(X, ok, gold, fv):
    res = []
    for forced in (0, MASK):
        s = Sim(F, fv, {X: forced})
        good = MASK
        for r in ok:
            good &= MASK ^ (s.get(F.insts[r][1]['D']) ^ gold[r])
        res.append(good)
    return res  # patterns where X=0 works, X=1 works
def run(b, seed=7):
    regs, ok, gold, fv, sF = setup(b, seed)
    base_good = MASK
    for r in ok: base_good &= MASK ^ (sF.val[F.insts[r][1]['D']] ^ gold[r])
    # candidate X: nets in cone depending on chunk state
    f2 = {}
    sA = Sim(F, make_free(seed + 1, {**{r: (lambda rng: MASK) for r in regs if 'free_chunks' in r}, DR: (lambda rng: MASK)}))
    nets = [n for n in sF.val if n in F.drv and not SEQ.match(F.insts[F.drv[n][0]][0])]
    for n in nets: sA.get(n)
    Xs = [n for n in nets if sA.val[n] != sF.val[n]]
    pool = [(n, v) for n, v in sF.val.items()]
    out = []
    for X in Xs:
        w0, w1 = care(X, ok, gold, fv)
        if (w0 | w1) != MASK: continue
        xv = sF.val[X]
        for form in ('or', 'andnot'):
            if form == 'or':
                must1 = w1 & ~w0 & MASK; must0 = w0 & ~w1 & MASK
                if must0 & xv: continue
                need = must1 & ~xv & MASK; forbid = must0
            else:
                must1 = w1 & ~w0 & MASK; must0 = w0 & ~w1 & MASK
                if must1 & ~xv & MASK: continue
                need = must0 & xv; forbid = must1
            if need == 0: continue
            # G: AND of up to 2 literals covering need, avoiding forbid
            lits = []
            for n, v in pool:
                for pol, lv in ((1, v), (0, MASK ^ v)):
                    if lv & need == need: lits.append((n, pol, lv))
            sol = None
            for n, pol, lv in lits:
                if lv & forbid == 0: sol = [(n, pol)]; break
            if not sol:
                lits.sort(key=lambda t: bin(t[2] & forbid).count('1'))
                top = lits[:300]
                for (n1, p1, l1), (n2, p2, l2) in itertools.combinations(top, 2):
                    if l1 & l2 & forbid == 0: sol = [(n1, p1), (n2, p2)]; break
            if sol: out.append((X, form, sol, bin(need).count('1'), bin(forbid).count('1')))
    return Xs, out
if __name__ == '__main__':
    for b in [int(x) for x in sys.argv[1:]]:
        t = time.time(); Xs, out = run(b)
        print(b, len(Xs), 'solutions', len(out), out[:6], f'{time.time()-t:.0f}s', flush=True)
