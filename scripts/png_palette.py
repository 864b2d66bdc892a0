#!/usr/bin/env python3
"""Reduce a layout picture of the flow (8-bit RGBA PNG from picture.tcl) to a palette PNG of
at most 256 colours (3-3-2 bits of RGB), small enough to commit under runs/.

Usage: scripts/png_palette.py IN.png OUT.png"""
import zlib, struct, sys
def read_png(path):
    data=open(path,'rb').read(); assert data[:8]==b'\x89PNG\r\n\x1a\n'
    pos=8; idat=b''; w=h=None
    while pos<len(data):
        n=struct.unpack('>I',data[pos:pos+4])[0]; t=data[pos+4:pos+8]; c=data[pos+8:pos+8+n]; pos+=12+n
        if t==b'IHDR': w,h,bd,ct,_,_,_=struct.unpack('>IIBBBBB',c); assert bd==8 and ct==6
        elif t==b'IDAT': idat+=c
    raw=zlib.decompress(idat); bpp=4; stride=w*bpp; out=[]; prev=bytearray(stride); i=0
    for y in range(h):
        f=raw[i]; i+=1; line=bytearray(raw[i:i+stride]); i+=stride
        for x in range(stride):
            a=line[x-bpp] if x>=bpp else 0; b=prev[x]; c=prev[x-bpp] if x>=bpp else 0
            if f==1: line[x]=(line[x]+a)&255
            elif f==2: line[x]=(line[x]+b)&255
            elif f==3: line[x]=(line[x]+((a+b)>>1))&255
            elif f==4:
                p=a+b-c; pa=abs(p-a); pb=abs(p-b); pc=abs(p-c)
                pr=a if pa<=pb and pa<=pc else (b if pb<=pc else c); line[x]=(line[x]+pr)&255
        out.append(bytes(line)); prev=line
    return w,h,out
def chunk(t,c): return struct.pack('>I',len(c))+t+c+struct.pack('>I',zlib.crc32(t+c)&0xffffffff)
w,h,rows=read_png(sys.argv[1])
# 3-3-2 bit quantization of RGB, alpha dropped
pal={}; idx_rows=[]
for r in rows:
    line=bytearray()
    for x in range(w):
        R,G,B=r[4*x],r[4*x+1],r[4*x+2]
        k=((R>>5)<<5)|((G>>5)<<2)|(B>>6)
        if k not in pal: pal[k]=len(pal)
        line.append(pal[k])
    idx_rows.append(bytes(line))
plte=bytearray(256*3)
for k,i in pal.items():
    R=((k>>5)&7)*255//7; G=((k>>2)&7)*255//7; B=(k&3)*255//3
    plte[3*i:3*i+3]=bytes([R,G,B])
raw=b''.join(b'\x00'+l for l in idx_rows)
png=b'\x89PNG\r\n\x1a\n'+chunk(b'IHDR',struct.pack('>IIBBBBB',w,h,8,3,0,0,0))+chunk(b'PLTE',bytes(plte[:3*len(pal)]))+chunk(b'IDAT',zlib.compress(raw,9))+chunk(b'IEND',b'')
open(sys.argv[2],'wb').write(png); print(len(pal),'colours',len(png),'bytes')
