"""Buffers between each scan flop's SI pin and the flop or port that drives it, by name prefix.

openroad -python -exit -no_splash runs/clock_tree/si_buffers.py DATABASE
"""
import collections
import os
import re
import sys

import odb

if len(sys.argv) != 2:
    sys.exit("usage: si_buffers.py DATABASE")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"no database {sys.argv[1]}")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
if db.getChip() is None:
    sys.exit(f"{sys.argv[1]} holds no design")
block = db.getChip().getBlock()

kinds = collections.Counter()
pins = collections.Counter()
flops = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    flops += 1
    si = inst.findITerm("SI")
    net = si.getNet() if si else None
    if net is None:
        sys.exit(f"{inst.getName()} has no SI net")
    count = 0
    seen = set()
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        driver = drivers[0].getInst()
        if not re.match(r"(BUF|HB)", driver.getMaster().getName()):
            break
        if driver.getName() in seen:
            sys.exit(f"loop through {driver.getName()}")
        seen.add(driver.getName())
        kinds[re.sub(r"\d+$", "", driver.getName())] += 1
        count += 1
        net = driver.findITerm("A").getNet()
    pins[min(count, 5)] += 1
if flops == 0:
    sys.exit("no scan flops")
print(f"{flops} scan flops; buffers ahead of SI by name: "
      + ", ".join(f"{name} {number}" for name, number in kinds.most_common()))
print("SI pins by buffers ahead (5 means 5 or more): "
      + ", ".join(f"{key}: {pins[key]}" for key in sorted(pins)))
print(f"total buffers ahead of SI pins: {sum(kinds.values())}")
