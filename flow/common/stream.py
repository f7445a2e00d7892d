# ============================================================================
# stream.py  GDS of a routed level from its DEF
# ============================================================================

# Run by klayout -zz with -rd def_file=FILE -rd out=FILE and the environment of
# the flow (LEVEL, FLOW_HOME). Cell layouts come from the kit's GDS; the
# fakeram macros have none, and a hardened block brings its own final GDS.
import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
level = os.environ["LEVEL"]
platform = os.path.join(flow_home, "platforms", "asap7")
build = os.path.dirname(os.path.abspath(out))

# ----------------------------------------------------------------------------
# Views by level
# ----------------------------------------------------------------------------

macros = {
    "bin_slice": ["fakeram_256x64"],
    "binner": ["fakeram7_64x256", "fakeram7_2048x39"],
}[level]
blocks = {"bin_slice": [], "binner": ["bin_slice"]}[level]
block_macros = {"bin_slice": [], "binner": ["fakeram_256x64"]}[level]

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for tag in ("L", "R", "SL"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in macros]
lefs += [os.path.join(os.path.dirname(build), name, f"{name}.lef") for name in blocks]

gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]
gds_files += [os.path.join(os.path.dirname(build), name, "final.gds") for name in blocks]

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
top_name = top.name

# Cells that the DEF reader drew from their LEF abstracts are emptied, and
# their layouts are read from GDS; vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell alone, and checks
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in macros + block_macros:
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
empty_macros = [cell.name for cell in result.each_cell() if cell.is_empty()]
print(f"[INFO] macros without layout (fakeram abstracts): {', '.join(empty_macros) or 'none'}")

result.write(out)
print(f"[INFO] wrote {out}")
sys.exit(1 if errors else 0)
