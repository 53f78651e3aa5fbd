"""Turn output ports of the top module into internal wires (stdin to stdout).

The equivalence check compares functional mode only, so the scan outputs,
which the RTL ties low, are taken off both the reference and the netlist,
and the netlist's scan-out pads are driven low as in the RTL.
"""
import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()
open_at = text.index("(")
close_at = text.index(");")
ports = [port.strip() for port in text[open_at + 1:close_at].split(",")]
body = text[close_at:]
for name in names:
    if ports.count(name) != 1:
        sys.exit(f"cut_ports: port {name} not found once in the module header")
    ports.remove(name)
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;", r"wire\1 " + name + ";", body, count=1)
    if count != 1:
        sys.exit(f"cut_ports: output declaration of {name} not found")
    # The port's pads are driven low, as in the RTL
    body, count = re.subn(r"(u_pad_" + re.escape(name) + r"_\d+\s*\(\s*\.c2p\()[^)]*\)", r"\g<1>1'b0)", body)
    if count == 0:
        sys.exit(f"cut_ports: no pad of {name} found")
sys.stdout.write(text[:open_at + 1] + ",\n    ".join(ports) + body)
