# ============================================================================
# merge_gds.py : GDS of a level with hardened blocks, each block as drawn
# ============================================================================
#
# Run by gds.sh through `klayout -zz -r` when a level instantiates hardened
# blocks. The flow's def2stream reads every GDS into one layout, and KLayout
# adds the content of a cell to any cell of the same name. A block's GDS
# carries the kit's standard cells and its own via cells, so merged that way
# every standard cell is drawn twice, and a via cell of the block and one of
# the level with the same name but other cuts (VIA_VIA45_1_2_58_58 in run
# 15) become their union in both. Here:
#   - the level's own via cells whose names a block also uses are renamed
#     LEVEL_NAME, so the blocks keep theirs as drawn;
#   - the standard cells come from the kit's GDS once; a block's copy of a
#     cell that the level already has is not read again, and must match it;
#   - each block's cell tree in the output is compared with its own GDS,
#     shape by shape per layer, and any difference fails the run.
#
# Variables (-rd): design_name, in_def, tech_file, kit_gds (space separated),
# blocks ("NAME=GDS" space separated), work, out_file; or verify_only=1 with
# in_gds and blocks, which only compares an existing GDS with its blocks.

import os
import sys

import pya


def tree_names(layout, cell):
    """Names of a cell and every cell under it."""
    names = {cell.name}
    for index in cell.called_cells():
        names.add(layout.cell(index).name)
    return names


def shapes_of(layout, cell):
    """Per-layer sorted shape strings of one cell (its own shapes only)."""
    out = {}
    for li in layout.layer_indexes():
        shapes = cell.shapes(li)
        if shapes.size() == 0:
            continue
        info = layout.get_info(li)
        out[(info.layer, info.datatype)] = sorted(str(s) for s in shapes.each())
    return out


def instances_of(layout, cell):
    """Sorted instance strings of one cell, child cells by name."""
    out = []
    for inst in cell.each_inst():
        out.append((layout.cell(inst.cell_index).name, str(inst.cplx_trans),
                    inst.is_regular_array(), str(inst.a), str(inst.b),
                    inst.na, inst.nb))
    return sorted(out)


def compare_block(out_layout, block, block_gds):
    """Differences between the block's tree in out_layout and its own GDS."""
    ref = pya.Layout()
    ref.read(block_gds)
    if not ref.has_cell(block):
        return [f"{block_gds} has no cell {block}"]
    if not out_layout.has_cell(block):
        return [f"the output has no cell {block}"]
    if abs(ref.dbu - out_layout.dbu) > 1e-12:
        return [f"database units differ: {ref.dbu} and {out_layout.dbu}"]
    diffs = []
    for name in sorted(tree_names(ref, ref.cell(block))):
        mine = out_layout.cell(name)
        if mine is None:
            diffs.append(f"{name}: missing in the output")
            continue
        theirs = ref.cell(name)
        if shapes_of(out_layout, mine) != shapes_of(ref, theirs):
            diffs.append(f"{name}: shapes differ")
        if instances_of(out_layout, mine) != instances_of(ref, theirs):
            diffs.append(f"{name}: instances differ")
    return diffs


def parse_blocks(text):
    blocks = []
    for item in text.split():
        name, _, path = item.partition("=")
        if not name or not path:
            raise SystemExit(f"[ERROR] bad block item '{item}', want NAME=GDS")
        blocks.append((name, path))
    return blocks


def verify(layout, blocks):
    errors = 0
    for name, path in blocks:
        diffs = compare_block(layout, name, path)
        for line in diffs[:20]:
            print(f"[ERROR] block {name}: {line}")
        if len(diffs) > 20:
            print(f"[ERROR] block {name}: {len(diffs) - 20} more differences")
        if diffs:
            errors += 1
        else:
            print(f"[INFO] block {name}: every cell of its tree matches {path}")
    return errors


def merge():
    blocks = parse_blocks(blocks_text)
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options

    main = pya.Layout()
    main.read(in_def, options)
    top = main.cell(design_name)
    if top is None:
        raise SystemExit(f"[ERROR] {in_def} has no cell {design_name}")

    # As def2stream: the LEF abstracts are emptied, the DEF's vias stay
    own_vias = set()
    for cell in main.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            own_vias.add(cell.name)
        else:
            cell.clear()

    # Block trees, read apart
    sources = []
    used = set()
    for name, path in blocks:
        src = pya.Layout()
        src.read(path)
        if not src.has_cell(name):
            raise SystemExit(f"[ERROR] {path} has no cell {name}")
        names = tree_names(src, src.cell(name))
        used |= names
        sources.append((name, path, src, names))

    for name in sorted(own_vias & used):
        new = f"{design_name}_{name}"
        print(f"[INFO] level via {name} renamed {new}")
        main.rename_cell(main.cell(name).cell_index(), new)

    for path in kit_gds.split():
        main.read(path)

    errors = 0
    for name, path, src, names in sources:
        for cname in sorted(names - {name}):
            mine = main.cell(cname)
            if mine is None:
                continue
            theirs = src.cell(cname)
            if mine.is_empty() and not theirs.is_empty():
                continue  # an abstract the kit's GDS does not fill
            if shapes_of(main, mine) != shapes_of(src, theirs) or \
                    instances_of(main, mine) != instances_of(src, theirs):
                print(f"[ERROR] {cname} in {path} differs from the level's")
                errors += 1
            theirs.clear()  # the level's copy stands
        copy = os.path.join(work, f"{name}.blockonly.gds")
        src.write(copy)
        main.read(copy)

    out = pya.Layout()
    out.dbu = main.dbu
    out.create_cell(design_name).copy_tree(main.cell(design_name))

    for cell in out.each_cell():
        if cell.is_empty() and not cell.name.startswith("fake"):
            print(f"[ERROR] cell {cell.name} is empty")
            errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:
            print(f"[ERROR] orphan cell {cell.name}")
            errors += 1

    errors += verify(out, [(n, p) for n, p, _, _ in sources])
    out.write(out_file)
    return errors


def main_entry():
    if globals().get("verify_only", "0") == "1":
        layout = pya.Layout()
        layout.read(in_gds)
        return verify(layout, parse_blocks(blocks_text))
    return merge()


blocks_text = globals().get("blocks", "")
sys.exit(1 if main_entry() else 0)
