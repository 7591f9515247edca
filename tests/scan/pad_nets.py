import re
import sys

# The kit's pad models declare pad as inout, and Verilator rejects a top-level
# input port tied straight to an inout pin. Each input pad gets a net of its own.

if len(sys.argv) != 3:
    sys.exit("usage: pad_nets.py NETLIST.v OUT.v")
source, target = sys.argv[1], sys.argv[2]

with open(source) as netlist:
    text = netlist.read()

# input ports of the top
top = re.search(r"^module fde_chip\b.*?^endmodule", text, re.S | re.M)
if top is None:
    sys.exit("pad_nets: no module fde_chip")
inputs = set()
for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", top.group(0), re.M):
    inputs.add(match.group(2))

# each input pad's pad pin onto a net driven from the port
added = {}


def own_net(match):
    port, bit = match.group(1), match.group(2)
    if port not in inputs:
        return match.group(0)
    name = f"{port}_pad" if bit is None else f"{port}_pad_{bit}"
    source_name = port if bit is None else f"{port}[{bit}]"
    added[name] = source_name
    return f".pad({name})"


body = re.sub(r"\.pad\((\w+)(?:\[(\d+)\])?\)", own_net, top.group(0))

# declared after the last port declaration, ahead of every use
ports = list(re.finditer(r"^\s*(input|output|inout)\s[^;]*;\n", body, re.M))
if not ports:
    sys.exit("pad_nets: no port declarations in fde_chip")
place = ports[-1].end()
declarations = "".join(f" wire {name};\n assign {name} = {port};\n" for name, port in added.items())
body = body[:place] + declarations + body[place:]

with open(target, "w") as netlist:
    netlist.write(text[:top.start()] + body + text[top.end():])
print(f"pad_nets: {len(added)} input pads on nets of their own")
