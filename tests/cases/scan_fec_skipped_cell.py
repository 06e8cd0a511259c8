import re

# one cell takes its scan input from where the cell before it takes its own,
# so the chain is one cell shorter and the cell before is left hanging
def edit(text):
    links = list(re.finditer(r"\.SI\(([^()]+)\)", text))
    drivers = {}
    for cell in re.finditer(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        output = re.search(r"\.QN\(([^()]+)\)", cell.group(2))
        scan_input = re.search(r"\.SI\(([^()]+)\)", cell.group(2))
        if output and scan_input:
            drivers[output.group(1).strip()] = scan_input.group(1).strip()
    for link in links[len(links) // 2:]:
        previous = drivers.get(link.group(1).strip())
        if previous:
            return text[:link.start()] + f".SI({previous})" + text[link.end():]
    return text
