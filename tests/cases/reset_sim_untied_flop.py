#!/usr/bin/env python3
# Shard netlist copy in which one flop no longer sees the reset
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
flop = sys.argv[3] if len(sys.argv) > 3 else r"\u_kickout.lcp_valid_reg"
reset_register = sys.argv[4] if len(sys.argv) > 4 else "reset_n_reg"

text = open(source).read()
instance_pattern = re.compile(r"^ ([A-Za-z]\w*) +(\S+) +\((.*?)\);", re.M | re.S)
instances = {}
drivers = {}
loads = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\s*\)", body)}
    instances[name] = (cell, pins, match.span())
    for pin, net in pins.items():
        if pin in ("Y", "Q", "QN", "H", "L"):
            drivers[net] = name
        else:
            loads.setdefault(net, []).append(name)

if reset_register not in instances or flop not in instances:
    sys.exit(f"{reset_register} or {flop} is not in {source}")

# Reset tree with the level of each net while reset is inactive
# The shard registers rst_n in reset_n_reg and spreads it from there through
# buffers and inverters.
root = instances[reset_register][1]["QN"]
inactive = {root: 0}
pending = [root]
while pending:
    net = pending.pop()
    for name in loads.get(net, []):
        cell, pins, _ = instances[name]
        if cell.startswith(("BUF", "HB", "INV")) and pins.get("A") == net:
            inactive[pins["Y"]] = inactive[net] ^ cell.startswith("INV")
            pending.append(pins["Y"])

# Reset input of the gate in front of the flop
# The default flop is the learn completion valid, which holds its value while
# lcp_ready is low, so an unknown start value stays unknown.
gate = drivers.get(instances[flop][1]["D"])
if gate is None:
    sys.exit(f"nothing drives D of {flop}")
cell, pins, (start, end) = instances[gate]
tied = [(pin, net) for pin, net in pins.items() if net in inactive]
if not tied:
    sys.exit(f"{gate} ({cell}) in front of {flop} has no input on the reset tree")
pin, net = tied[0]
level = inactive[net]
body = re.sub(rf"\.{pin}\({re.escape(net)}\s*\)", f".{pin}(1'b{level})", text[start:end], count=1)
open(copy, "w").write(text[:start] + body + text[end:])
print(f"{flop}: pin {pin} of {gate} ({cell}) tied from {net} to 1'b{level}")
