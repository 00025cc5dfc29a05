import os
import sys, time, json; sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from care import *
import simulate as golden
ARR = {}
for line in open('arrivals.txt'):
    n, a, sl = line.split()
    ARR[n] = (float(a), float(sl))
def fanout(X):
    seen = set(); st = [X]
    while st:
        n = st.pop()
        if n in seen: continue
        seen.add(n)
        for g, p in F.loads.get(n, []):
            c, pm = F.insts[g]
            if SEQ.match(c) or c not in F.funcs: continue
            for q, m in pm.items():
                if F.pins[c].get(q) == 'output': st.append(m)
    return seen
def lits_for(sF, need, forbid, maxlits=int(os.environ.get('ECO_MAX_LITERALS', 4)), latest=1e9, avoid=()):
    lits = []
    for n, v in sF.val.items():
        if ARR.get(n, (1e9, 0))[0] > latest or n in avoid: continue
        for pol, lv in ((1, v), (0, MASK ^ v)):
            if lv & need == need and lv != MASK: lits.append((n, pol, lv))
    if not lits: return None
    cur = MASK; chosen = []
    for k in range(maxlits):
        best = min(lits, key=lambda t: bin(cur & t[2] & forbid).count('1'))
        cur &= best[2]; chosen.append(best[:2])
        if cur & forbid == 0: return chosen
    return None
def run(b, seed=7):
    regs, ok, gold, fv, sF = setup(b, seed)
    sA = Sim(F, make_free(seed + 1, {**{r: (lambda rng: MASK) for r in regs if 'free_chunks' in r}, DR: (lambda rng: MASK)}))
    nets = [n for n in sF.val if n in F.drv and not SEQ.match(F.insts[F.drv[n][0]][0])]
    for n in nets: sA.get(n)
    Xs = [n for n in nets if sA.val[n] != sF.val[n]]
    sols = []
    for X in Xs:
        a, sl = ARR.get(X, (1e9, -1e9))
        if sl < float(os.environ.get('ECO_MIN_SLACK', 130)) or a + sl < float(os.environ.get('ECO_MIN_REQUIRED', 950)): continue
        w0, w1 = care(X, ok, gold, fv)
        if (w0 | w1) != MASK: continue
        fo = fanout(X)
        xv = sF.val[X]
        must1 = w1 & ~w0 & MASK; must0 = w0 & ~w1 & MASK
        for form in ('or', 'andnot'):
            if form == 'or':
                if must0 & xv: continue
                need = must1 & ~xv & MASK; forbid = must0
            else:
                if must1 & ~xv & MASK: continue
                need = must0 & xv; forbid = must1
            if not need: continue
            g = lits_for(sF, need, forbid, latest=a + sl - float(os.environ.get('ECO_LITERAL_MARGIN', 220)), avoid=fo)
            if g: sols.append((len(g), -round(sl), X, form, g))
    sols.sort()
    return sols
if __name__ == '__main__':
    b = int(sys.argv[1]); t = time.time()
    sols = run(b)
    json.dump(sols[:20], open(f'bankt{b}.json', 'w'))
    print(b, len(sols), sols[:3], f'{time.time()-t:.0f}s', flush=True)
