import re, numpy as np
f=open('build/signoff/r017/parasitics/slow_1p08V_125C.spef')
names={}; R={}; cur=None; sec=None
for line in f:
    if line.startswith('*NAME_MAP'): sec='map'; continue
    if sec=='map':
        if line.startswith('*') and ' ' in line.strip():
            a,b=line.split(None,1); names[a]=b.strip(); continue
        elif line.strip()=='' : continue
        else: sec=None
    if line.startswith('*D_NET'):
        cur=names.get(line.split()[1],line.split()[1]); R[cur]=0.0; sec='net'; continue
    if line.startswith('*RES'): sec='res'; continue
    if line.startswith('*CAP') or line.startswith('*CONN'): sec='x'; continue
    if line.startswith('*END'): cur=None; sec=None; continue
    if sec=='res' and cur:
        p=line.split()
        if len(p)==4: R[cur]+=float(p[3])
L=['Metal2','Metal3','Metal4','Metal5']
X=[];Y=[]
for l in open('lens.txt'):
    p=l.split(); n=p[0].replace('\\','')
    d=dict(kv.split('=') for kv in p[1:])
    if n not in R or 'clk' in n: continue
    row=[float(d.get(k,0)) for k in L]
    if sum(row)<100: continue
    X.append(row+[1.0]); Y.append(R[n])
X=np.array(X);Y=np.array(Y)
c=np.linalg.lstsq(X,Y,rcond=None)[0]
print(len(Y),"ohm/um M2..M5, const:",np.round(c,4))
