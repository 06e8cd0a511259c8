import re

# the scan input of one cell deep inside a chain is tied low
def edit(text):
    links = list(re.finditer(r"\.SI\(([^()]+)\)", text))
    link = links[len(links) // 3]
    return text[:link.start()] + ".SI(1'b0)" + text[link.end():]
