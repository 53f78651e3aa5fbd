"""Hold an input pad's core-side output at a constant (stdin to stdout).

The equivalence check treats the pads as boxes, so a constant on a top
input does not pass through its pad. For functional mode the scan enable
is held low behind its pad, in the reference and the netlist alike: the
pad's p2c pin gets a wire of its own, and the net that it drove is tied
to the value.

usage: hold_input_pad.py PORT VALUE < NETLIST > NETLIST
"""
import re
import sys

port, value = sys.argv[1], sys.argv[2]
if value not in ("0", "1"):
    sys.exit(f"hold_input_pad: value must be 0 or 1, not {value}")
text = sys.stdin.read()
if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
    sys.exit("hold_input_pad: the netlist must hold the top module alone")
pattern = re.compile(r"(\bsg13g2_IOPadIn\s+\\?u_pad_" + re.escape(port) + r"\s*\([^;]*?\.p2c\()\s*([^)]*?)\s*\)", re.S)
matches = pattern.findall(text)
if len(matches) != 1:
    sys.exit(f"hold_input_pad: {len(matches)} input pads of {port} found, expected 1")
net = matches[0][1]
if not net or net.startswith("1'b"):
    sys.exit(f"hold_input_pad: the pad of {port} drives no net")
free = f"{port}_pad_held"
text = pattern.sub(lambda m: m.group(1) + free + ")", text, count=1)
# The new wire is declared right after the module header, ahead of its use.
header_end = text.index(");", text.index("module")) + 2
text = text[:header_end] + f"\n  wire {free};" + text[header_end:]
end = text.rindex("endmodule")
text = text[:end] + f"  assign {net} = 1'b{value};\n" + text[end:]
sys.stdout.write(text)
