# ==============================================================================
# kit_drc_macro_bad.py : one macro marker moved into the channel
# ==============================================================================

import re
import sys
from pathlib import Path

run_dir = Path(sys.argv[1])
databases = sorted(run_dir.glob("*.lyrdb"))
if len(databases) != 1:
    sys.exit(f"kit-drc-macro-bad: {len(databases)} report databases in {run_dir}")
text = databases[0].read_text()

# The first marker of the rule, shifted 1,000 um west of where it stands
pattern = re.compile(r"(<category>'?metal1_pin_Offgrid'?</category>.*?<value>)([^<]*)(</value>)", re.S)
match = pattern.search(text)
if match is None:
    sys.exit("kit-drc-macro-bad: no metal1_pin_Offgrid marker to move")
moved = re.sub(r"(-?[\d.]+),(-?[\d.]+)", lambda point: f"{float(point.group(1)) - 1000.0:.3f},{point.group(2)}", match.group(2))
text = text[:match.start(2)] + moved + text[match.end(2):]
databases[0].write_text(text)
print(f"kit-drc-macro-bad: moved {match.group(2)} to {moved}")
