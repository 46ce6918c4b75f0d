#!/usr/bin/env python3
"""A patch file with the nets of its first two connections to design nets on different cells swapped."""

import sys

lines = open(sys.argv[1]).read().splitlines()
picked = []
for index, line in enumerate(lines[1:], 1):
    action, instance, pin, net = line.split("\t")
    if action != "connect" or net.startswith("eco1_"):
        continue
    if picked and (instance == picked[0][1] or net == picked[0][3]):
        continue
    picked.append((index, instance, pin, net))
    if len(picked) == 2:
        break
if len(picked) < 2:
    sys.exit("FAIL: no two connections to swap")
(first, *_, first_net), (second, *_, second_net) = picked
lines[first] = lines[first].rsplit("\t", 1)[0] + "\t" + second_net
lines[second] = lines[second].rsplit("\t", 1)[0] + "\t" + first_net
print("\n".join(lines))
