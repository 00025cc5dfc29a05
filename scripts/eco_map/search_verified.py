import os
import sys, json, time
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulate as golden
golden.NPAT = int(sys.argv[2]) if len(sys.argv) > 2 else 1024
golden.MASK = (1 << golden.NPAT) - 1
import care as C
C.NPAT = golden.NPAT; C.MASK = golden.MASK
exec(open(os.path.join(os.path.dirname(os.path.abspath(__file__)), 'search.py')).read().split("if __name__ == '__main__':")[0].replace('from care import *', 'from care import *\nNPAT = golden.NPAT; MASK = golden.MASK'))
def verify(b, X, form, g, seeds=(911, 912)):
    for seed in seeds:
        regs, ok, gold, fv, sF = setup(b, seed)
        gv = MASK
        for net, pol in g:
            v = sF.get(net); gv &= v if pol else MASK ^ v
        xv = sF.val[X]
        nv = (xv | gv) if form == 'or' else (xv & ~gv & MASK)
        s2 = Sim(F, fv, {X: nv})
        if any(s2.get(F.insts[r][1]['D']) != gold[r] for r in ok): return False
    return True
b = int(sys.argv[1]); t = time.time()
sols = run(b)
good = [s for s in sols if verify(b, s[2], s[3], s[4])]
json.dump(good[:5], open(f'bankv{b}.json', 'w'))
print(b, len(sols), 'verified', len(good), good[:2], f'{time.time()-t:.0f}s', flush=True)
