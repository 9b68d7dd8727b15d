# ==============================================================================
# endpoints_grade_bad.py : patched netlist with hrdata[13] inverted
# ==============================================================================

import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])
text = source.read_text()

# The port takes its value through a new inverter
assigns = list(re.finditer(r"^  assign hrdata\[13\] = ([^;]+);$", text, re.M))
if len(assigns) == 1:
    driver = assigns[0].group(1).strip()
    text = text[:assigns[0].start()] + "  assign hrdata[13] = endpoints_bad_inverted;" + text[assigns[0].end():]
else:
    pins = list(re.finditer(r"\.(\w+)\(hrdata\[13\]\)", text))
    if len(pins) != 1:
        sys.exit(f"endpoints_grade_bad: {len(pins)} drivers of hrdata[13]")
    driver = "endpoints_bad_driven"
    text = text[:pins[0].start()] + f".{pins[0].group(1)}(endpoints_bad_driven)" + text[pins[0].end():]
    text = text.replace("\n  wire ", "\n  wire endpoints_bad_driven;\n  wire ", 1)
    text = text.replace("\nendmodule", "\n  assign hrdata[13] = endpoints_bad_inverted;\nendmodule", 1)

text = text.replace("\n  wire ", "\n  wire endpoints_bad_inverted;\n  wire ", 1)
text = text.replace("\nendmodule", f"\n  sg13g2_inv_1 endpoints_bad_inverter (\n    .A({driver}),\n"
                    "    .Y(endpoints_bad_inverted)\n  );\nendmodule", 1)
target.write_text(text)
