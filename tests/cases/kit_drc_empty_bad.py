# ==============================================================================
# kit_drc_empty_bad.py : a run of the deck that left no marker at all
# ==============================================================================

# Empties the items of the report database in a copied run folder. The
# summary is then called with the runner's exit status 1, which with no
# marker anywhere, not even one listed apart, is an error of the run and
# must fail.

import re
import sys
from pathlib import Path

run_dir = Path(sys.argv[1])
databases = sorted(run_dir.glob("*.lyrdb"))
if len(databases) != 1:
    sys.exit(f"kit-drc-empty-bad: {len(databases)} report databases in {run_dir}")
text = databases[0].read_text()
emptied, count = re.subn(r"<items>.*</items>", "<items/>", text, flags=re.S)
if count != 1:
    sys.exit(f"kit-drc-empty-bad: no items list in {databases[0]}")
databases[0].write_text(emptied)
print(f"kit-drc-empty-bad: emptied the items of {databases[0]}")
