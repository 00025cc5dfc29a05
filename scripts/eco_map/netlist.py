import re, sys, random, glob, pickle, os
# flat netlist + liberty functions; bit-parallel random simulation
LIBS = glob.glob(os.path.join(os.environ.get('ECO_KIT', 'build/kit'), '*_SS_*.lib'))
def parse_libs():
    funcs = {}; pins = {}
    for lib in LIBS:
        txt = open(lib).read()
        for m in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', txt):
            name = m.group(1); start = m.end()
            depth = 1; i = start
            while depth:
                c = txt[i]
                if c == '{': depth += 1
                elif c == '}': depth -= 1
                i += 1
            body = txt[start:i]
            f = {}; io = {}
            for pm in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pn = pm.group(1); ps = pm.end(); d = 1; j = ps
                while d:
                    c = body[j]
                    if c == '{': d += 1
                    elif c == '}': d -= 1
                    j += 1
                pb = body[ps:j]
                dm = re.search(r'direction\s*:\s*"?(\w+)', pb)
                io[pn] = dm.group(1) if dm else '?'
                fm = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pb)
                if fm: f[pn] = fm.group(1)
            funcs[name] = f; pins[name] = io
    return funcs, pins

def parse_netlist(path):
    txt = open(path).read()
    body = txt[txt.index(');')+2:]
    insts = {}
    for m in re.finditer(r'\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]\.$]+)\s*\((.*?)\);', body, re.S):
        cell, name, conns = m.group(1), m.group(2), m.group(3)
        if cell in ('input','output','wire','assign','inout'): continue
        if name.startswith('\\'): name = name[1:]
        pm = {}
        for c in re.finditer(r'\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)', conns):
            items = [x.strip() for x in c.group(2).replace('\n', ' ').split(',')]
            for k, n in enumerate(items):
                if n.startswith('\\'): n = n[1:]
                pm[f'{c.group(1)}[{len(items)-1-k}]'] = n
        for c in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)', conns):
            n = c.group(2).strip()
            if n.startswith('\\'): n = n[1:]
            if n: pm[c.group(1)] = n
        insts[name] = (cell, pm)
    assigns = re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', body)
    return insts, assigns

if __name__ == '__main__':
    funcs, pins = parse_libs()
    insts, assigns = parse_netlist(sys.argv[1])
    pickle.dump((funcs, pins, insts, assigns), open(sys.argv[2], 'wb'))
    print(len(insts), 'instances', len(funcs), 'cells', len(assigns), 'assigns')
