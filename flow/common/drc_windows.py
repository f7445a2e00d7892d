# ============================================================================
# drc_windows.py  Distinct windows drawn by samples of the sign-off DRC
# ============================================================================

# Usage: $PYTHON_EXE flow/common/drc_windows.py OUT [OUT ...]
# Each OUT is the --out folder of a sign-off run whose DRC ran; the command
# leaves each window's layout there as drc/windowN.gds. A window is known by
# the bounding box of its layer 1/0 shapes, which is the same for the same
# window in every sample; two windows with the same box would count once.
# Prints each sample's count of windows and the count after each sample,
# in the order given. Counts only; it judges nothing. A folder without
# window layouts stops it with an error.
import glob
import sys

import klayout.db as db

seen = set()
for out in sys.argv[1:]:
    files = sorted(glob.glob(out.rstrip("/") + "/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window layouts in {out}/drc")
    keys = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        box = layout.top_cell().dbbox_per_layer(layout.find_layer(1, 0))
        keys.add((box.left, box.bottom, box.right, box.top))
    seen |= keys
    print(f"{out}: {len(files)} windows, {len(keys)} distinct; "
          f"{len(seen)} distinct so far")
