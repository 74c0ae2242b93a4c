#!/usr/bin/env python3
# usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V SCALE LIMIT_PCT OUT.png TITLE
# Draws the static drop of one net from signoff's ir/NET.voltage.csv, scaled
# by SCALE (1.25 for the budget), worst node per square micron. The colour
# scale ends at LIMIT_PCT.
import csv, sys, zlib, struct

if len(sys.argv) != 8:
    raise SystemExit(__doc__ or "usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V SCALE LIMIT_PCT OUT.png TITLE")
path, net, supply, scale, limit_pct, out, title = sys.argv[1], sys.argv[2], float(sys.argv[3]), \
    float(sys.argv[4]), float(sys.argv[5]), sys.argv[6], sys.argv[7]

rows = []
with open(path) as f:
    reader = csv.reader(f)
    header = [h.strip().lower() for h in next(reader)]
    for r in reader:
        rows.append(r)

def col(*names):
    for n in names:
        for i, h in enumerate(header):
            if h == n or h.startswith(n):
                return i
    raise SystemExit(f"no column {names} in {header}")

ix, iy, iv = col("x"), col("y"), col("voltage", "v")
il = None
for i, h in enumerate(header):
    if h.startswith("layer"):
        il = i

nodes = []
for r in rows:
    try:
        x, y, v = float(r[ix]), float(r[iy]), float(r[iv])
    except ValueError:
        continue
    drop = (supply - v) if net == "VDD" else v
    nodes.append((x, y, drop * scale))

W = int(max(n[0] for n in nodes)) + 2
H = int(max(n[1] for n in nodes)) + 2
grid = [[None] * W for _ in range(H)]
for x, y, d in nodes:
    gx, gy = int(x), int(y)
    if grid[gy][gx] is None or d > grid[gy][gx]:
        grid[gy][gx] = d
if not nodes:
    raise SystemExit(f"no nodes in {path}")
worst = max(n[2] for n in nodes)
full = supply * limit_pct / 100

# fill pixels without a node from their neighbours, a few passes
for _ in range(4):
    new = [row[:] for row in grid]
    for y in range(H):
        for x in range(W):
            if grid[y][x] is None:
                vals = [grid[yy][xx] for yy in (y - 1, y, y + 1) for xx in (x - 1, x, x + 1)
                        if 0 <= yy < H and 0 <= xx < W and grid[yy][xx] is not None]
                if vals:
                    new[y][x] = max(vals)
    grid = new

def colour(d):
    t = max(0.0, min(1.0, d / full))
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 200)), (0.66, (240, 220, 60)), (1.0, (220, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            u = (t - t0) / (t1 - t0)
            return tuple(int(a + (b - a) * u) for a, b in zip(c0, c1))
    return stops[-1][1]

S = 2
bar = 40
PW, PH = W * S + bar + 80, H * S + 40
img = [[(255, 255, 255)] * PW for _ in range(PH)]
for y in range(H):
    for x in range(W):
        c = (200, 200, 200) if grid[y][x] is None else colour(grid[y][x])
        for dy in range(S):
            for dx in range(S):
                img[PH - 20 - (y * S + dy) - 1][10 + x * S + dx] = c
# colour bar from 0 to the top's budget
bx = 10 + W * S + 15
for y in range(H * S):
    c = colour(full * y / (H * S))
    for x in range(20):
        img[PH - 20 - y - 1][bx + x] = c

FONT = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], "%": ["101", "001", "010", "100", "101"],
    " ": ["000", "000", "000", "000", "000"], "m": ["000", "110", "111", "101", "101"],
    "V": ["101", "101", "101", "101", "010"], "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"], "x": ["000", "101", "010", "101", "000"],
    "w": ["000", "101", "101", "111", "111"], "o": ["000", "111", "101", "101", "111"],
    "r": ["000", "111", "100", "100", "100"], "t": ["010", "111", "010", "010", "011"],
    "=": ["000", "111", "000", "111", "000"], "s": ["000", "111", "110", "011", "111"],
}

def text(x, y, s, k=2):
    for ch in s:
        g = FONT.get(ch, FONT[" "])
        for r, line in enumerate(g):
            for c, bit in enumerate(line):
                if bit == "1":
                    for dy in range(k):
                        for dx in range(k):
                            img[y + r * k + dy][x + c * k + dx] = (0, 0, 0)
        x += 4 * k

text(bx, PH - 20 - H * S - 12, f"{limit_pct:.2f}%")
text(bx, PH - 14, "0%")
text(10, 4, f"{title} worst {100 * worst / supply:.2f}%")

raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in img)
def chunk(kind, data):
    c = struct.pack(">I", len(data)) + kind + data
    return c + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", PW, PH, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(out, "wb").write(png)
print(f"{net}: worst {1000 * worst / scale:.2f} mV at peak, {100 * worst / scale / supply:.3f}% ; x{scale}: {100 * worst / supply:.3f}%")
