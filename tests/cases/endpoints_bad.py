# ==============================================================================
# endpoints_bad.py : patched netlist with one point gained, one lost
# ==============================================================================

import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])
text = source.read_text()


def register(rtl_name):
    pattern = re.compile(r"^  (sg13g2_\w+) \\" + re.escape(rtl_name) + r"\$_[A-Z0-9_]+_  \((.*?)\);",
                         re.S | re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"endpoints_bad: {len(matches)} registers named {rtl_name}")
    return matches[0]


def rewire(match, pin, net):
    global text
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", match.group(2))
    if count != 1:
        sys.exit(f"endpoints_bad: {match.group(0).split()[1]} has no pin {pin}")
    text = text[:match.start(2)] + body + text[match.end(2):]


# Output stream bit 5 takes its data through a new inverter
head = register("u_output.head[5]")
data = re.search(r"\.D\(([^()]*)\)", head.group(2)).group(1).strip()
rewire(head, "D", "endpoints_bad_inverted")
text = text.replace("\n  wire ", "\n  wire endpoints_bad_inverted;\n  wire ", 1)
text = text.replace("\nendmodule", f"\n  sg13g2_inv_1 endpoints_bad_inverter (\n    .A({data} ),\n"
                    "    .Y(endpoints_bad_inverted)\n  );\nendmodule", 1)

# Flag count bit 0 loses the reset that the patch gave it, as released
high = re.findall(r"^  sg13g2_tiehi \w+ \(\s*\.L_HI\((\w+)\)", text, re.M)
if not high:
    sys.exit("endpoints_bad: no tie-high cell")
rewire(register("u_density.last_flag_count[0]"), "RESET_B", high[0])

target.write_text(text)
