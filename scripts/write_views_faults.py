# ----------------------------------------------------------------------------
# write_views_faults.py    bad copies of the views for negative tests
# ----------------------------------------------------------------------------

# python3 scripts/write_views_faults.py VIEWS_DIR OUT_DIR PORT CORNER
# Each copy differs from the good view in VIEWS_DIR by one fault on PORT, a
# scalar input that has a pin, a label and a setup arc. The shift SDC loses
# its case analysis of the scan enable instead, and only the Liberty view of
# CORNER is copied.

import re
import struct
import sys

NAME = "hibiscus_oam"
SHIFT_UM = 0.096
ARC_RAISE_PS = 50.0


def fail(text):
    print(f"VIEWS FAULTS FAIL: {text}")
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


if len(sys.argv) != 5:
    fail("usage: write_views_faults.py VIEWS_DIR OUT_DIR PORT CORNER")
views, out, port, corner = sys.argv[1:]
written = []

# ----------------------------------------------------------------------------
# LEF, the port's pin moved along its edge
# ----------------------------------------------------------------------------

lef = read(f"{views}/{NAME}.lef")
block = re.search(rf"^  PIN {re.escape(port)}\n.*?^  END {re.escape(port)}\n", lef, re.M | re.S)
if not block:
    fail(f"the LEF has no pin {port}")


def shifted(match):
    x_low, y_low, x_high, y_high = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT  {x_low + SHIFT_UM:.3f} {y_low:.3f} {x_high + SHIFT_UM:.3f} {y_high:.3f} ;"


pin, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shifted, block.group(0), count=1)
if count != 1:
    fail(f"pin {port} of the LEF has no RECT")
write(f"{out}/{NAME}.lef", lef[:block.start()] + pin + lef[block.end():])
written.append(f"LEF: pin {port} moved {SHIFT_UM} um east")

# ----------------------------------------------------------------------------
# Pin order, the port swapped with its neighbour on the same side
# ----------------------------------------------------------------------------

lines = read(f"{views}/{NAME}.pins.tsv").rstrip("\n").split("\n")
rows = [line.split("\t") for line in lines[1:]]
names = [row[0] for row in rows]
if port not in names:
    fail(f"the pin order has no row {port}")
at = names.index(port)
side = rows[at][2]
neighbour = at + 1 if at + 1 < len(rows) and rows[at + 1][2] == side else at - 1
if neighbour < 0 or rows[neighbour][2] != side:
    fail(f"{port} has no neighbour on side {side}")
rows[at][0], rows[neighbour][0] = rows[neighbour][0], rows[at][0]
write(f"{out}/{NAME}.pins.tsv", "\n".join([lines[0]] + ["\t".join(row) for row in rows]) + "\n")
written.append(f"pin order: {port} and {rows[at][0]} swapped")

# ----------------------------------------------------------------------------
# Netlist, the port left out of the header and the declarations
# ----------------------------------------------------------------------------

netlist = read(f"{views}/{NAME}.v")
header = re.match(r"module\s+\S+\s*\((.*?)\);", netlist, re.S)
if not header:
    fail("the netlist has no module header")
ports, count = re.subn(rf"\s*\b{re.escape(port)}\b\s*,", "", header.group(1), count=1)
if count != 1:
    fail(f"the netlist header lists no {port} ahead of another port")
netlist = netlist[:header.start(1)] + ports + netlist[header.end(1):]
netlist, count = re.subn(rf"^\s*(input|output|inout)\s+{re.escape(port)}\s*;\n", "", netlist, count=1, flags=re.M)
if count != 1:
    fail(f"the netlist declares no scalar port {port}")
write(f"{out}/{NAME}.v", netlist)
written.append(f"netlist: port {port} left out")

# ----------------------------------------------------------------------------
# Shift SDC, without its case analysis of the scan enable
# ----------------------------------------------------------------------------

sdc = read(f"{views}/{NAME}.shift.sdc")
sdc, count = re.subn(r"^\s*set_case_analysis\s+[01]\s+\[get_ports \{scan_en test_mode\}\]\s*\n", "", sdc, flags=re.M)
if count == 0:
    fail("the shift SDC has no case analysis of scan_en and test_mode")
write(f"{out}/{NAME}.shift.sdc", sdc)
written.append(f"shift SDC: {count} case analysis line(s) of scan_en and test_mode left out")

# ----------------------------------------------------------------------------
# Liberty of one corner, the port's setup arc raised
# ----------------------------------------------------------------------------

liberty = read(f"{views}/{NAME}_{corner}.lib")
block = re.search(rf'^(\s*)pin\s*\(\s*"?{re.escape(port)}"?\s*\)\s*\{{\n.*?^\1\}}\n', liberty, re.M | re.S)
if not block:
    fail(f"the {corner} Liberty has no pin {port}")
raised = 0


def raise_values(match):
    global raised
    values = [float(value) + ARC_RAISE_PS for value in match.group(2).split(",")]
    raised += 1
    return match.group(1) + ", ".join(f"{value:.4f}" for value in values) + match.group(3)


def raise_timing(match):
    text = match.group(0)
    if not re.search(r"timing_type\s*:\s*setup_rising\s*;", text):
        return text
    return re.sub(r'((?:rise|fall)_constraint\s*\([^)]*\)\s*\{\s*values\s*\(\s*")([^"]*)("\s*\))', raise_values, text)


pin = re.sub(r"timing\s*\(\s*\)\s*\{.*?\n\s*\}\n(?=\s*(?:timing|\}))", raise_timing, block.group(0), flags=re.S)
if raised == 0:
    fail(f"pin {port} of the {corner} Liberty has no setup table")
write(f"{out}/{NAME}_{corner}.lib", liberty[:block.start()] + pin + liberty[block.end():])
written.append(f"Liberty {corner}: {raised} setup table(s) of {port} raised by {ARC_RAISE_PS} ps")

# ----------------------------------------------------------------------------
# GDS, the port's label renamed in place
# ----------------------------------------------------------------------------

# A STRING record (type 0x1906) holds a label's text, padded to an even length
with open(f"{views}/{NAME}.gds", "rb") as handle:
    gds = handle.read()
text = port.encode()
renamed = (port[:-1] + ("x" if port[-1] != "x" else "y")).encode()
padding = b"\0" * (len(text) % 2)
record = struct.pack(">H", 4 + len(text) + len(padding)) + b"\x19\x06"
count = gds.count(record + text + padding)
if count == 0:
    fail(f"the GDS has no label {port}")
gds = gds.replace(record + text + padding, record + renamed + padding)
with open(f"{out}/{NAME}.gds", "wb") as handle:
    handle.write(gds)
written.append(f"GDS: {count} label(s) {port} renamed {renamed.decode()}")

for line in written:
    print(f"fault: {line}")
print(f"VIEWS FAULTS PASS: {len(written)} bad views in {out}")
