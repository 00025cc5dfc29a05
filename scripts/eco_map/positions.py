import os
import re, pickle
pos = {}
with open('final.def') as f:
    inside = False
    for line in f:
        if line.startswith('COMPONENTS'): inside = True; continue
        if line.startswith('END COMPONENTS'): break
        if inside:
            m = re.match(r'\s*- (\S+) (\S+) .*\( (\-?\d+) (\-?\d+) \) (\S+)', line)
            if m: pos[m.group(1).replace('\\', '')] = (m.group(2), int(m.group(3)) / 1000, int(m.group(4)) / 1000, m.group(5))
pickle.dump(pos, open('pos.pkl', 'wb'))
print(len(pos))
