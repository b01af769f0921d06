import re,sys
f=open('build/flow/results/ihp-sg13g2/trk/r017/6_final.def')
innets=False; name=None; lens={}
out=open("lens.txt", "w")
tok_re=re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)')
def flush():
    if name is not None:
        out.write(name+' '+' '.join('%s=%.2f'%(k,v/1000.0) for k,v in lens.items())+'\n')
for line in f:
    s=line.strip()
    if s.startswith('NETS '): innets=True; continue
    if not innets: continue
    if s.startswith('END NETS'): flush(); break
    if s.startswith('- '):
        flush(); name=s.split()[1]; lens={}; continue
    m=re.match(r'^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)',s)
    if m:
        layer=m.group(1); rest=m.group(2)
        pts=tok_re.findall(rest)
        px=py=None; L=0
        for x,y in pts:
            x=px if x=='*' else int(x); y=py if y=='*' else int(y)
            if px is not None: L+=abs(x-px)+abs(y-py)
            px,py=x,y
        lens[layer]=lens.get(layer,0)+L
out.close()
