import re

CELL = re.compile(r"^(\s*SDF\w+\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.S | re.M)


def pin(body, name):
    match = re.search(rf"\.{name}\(([^()]+)\)", body)
    return match.group(1).strip() if match else None


# a spare flop is stitched into a chain ahead of a register of the top, on that register's
# clock and scan enable, as an ECO would stitch it, but no ECO lists it as used; the chain is
# one cell longer than the report says
def edit(text):
    spare = target = None
    for cell in CELL.finditer(text):
        if spare is None and cell.group(2) == "spare_flop_0":
            spare = cell
        elif target is None and not cell.group(2).startswith("spare_") \
                and all(pin(cell.group(4), name) for name in ("CLK", "SE", "SI", "QN")):
            target = cell
    if spare is None or target is None:
        return text
    body = target.group(4)
    link = "scan_case_spare_qn"
    stitched = (f"{spare.group(1)}{spare.group(2)}{spare.group(3)}.CLK({pin(body, 'CLK')}),\n"
                f"    .D({pin(spare.group(4), 'D')}),\n    .QN({link}),\n"
                f"    .SE({pin(body, 'SE')}),\n    .SI({pin(body, 'SI')}));")
    rewired = target.group(0).replace(f".SI({pin(body, 'SI')})", f".SI({link})")
    edits = sorted([(spare.start(), spare.end(), stitched), (target.start(), target.end(), rewired)], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    declaration = re.search(r"^\s*wire\b", text, re.M)
    return text[:declaration.start()] + f"\n wire {link};" + text[declaration.start():]
