"""Pins within 0.5 um and wire segments through the first violations of run 024's
ECO route, read from 7_3_clip_route_checked.odb. Run: DB=<odb> openroad -python -exit pin_query.py
Its output is quoted in runs/024_eco_route_overlaps.rst."""
import os
import openroad, odb
from openroad import Design, Tech
tech=Tech(); design=Design(tech)
design.readDb(os.environ["DB"])
block=design.getBlock()
pts=[("_21552_",97.76,82.125),("clip_count_next_14_",97.76,82.125),("_20817_",98.61,82.035),("clip_134_",98.61,82.035),("net6623",123.1,89.18),("net6621",123.1,89.18),("clip_105_",132.27,42.04),("clip_106_",132.27,42.04),("_01649_",123.52,23.41),("_20461_",123.52,23.41)]
for name,x,y in pts:
    net=block.findNet(name); X=int(x*1000); Y=int(y*1000); D=100
    out=[name]
    for it in net.getITerms():
        inst=it.getInst(); b=inst.getBBox()
        if b.xMin()-500<=X<=b.xMax()+500 and b.yMin()-500<=Y<=b.yMax()+500:
            out.append(f"term {inst.getName()}/{it.getMTerm().getName()} {inst.getMaster().getName()} at ({b.xMin()/1000},{b.yMin()/1000})-({b.xMax()/1000},{b.yMax()/1000})")
    w=net.getWire()
    if w:
        pit=odb.dbWirePathItr(); pit.begin(w)
        path=odb.dbWirePath()
        while pit.getNextPath(path):
            ps=odb.dbWirePathShape()
            while pit.getNextShape(ps):
                s=ps.shape
                if s.isVia(): continue
                if s.xMin()-D<=X<=s.xMax()+D and s.yMin()-D<=Y<=s.yMax()+D:
                    out.append(f"wire {ps.layer.getName()} ({s.xMin()/1000},{s.yMin()/1000})-({s.xMax()/1000},{s.yMax()/1000})")
    else: out.append("no wire")
    print(" | ".join(out))
