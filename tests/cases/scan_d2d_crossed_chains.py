import re

# two chains of the second partition come out at each other's scan output,
# with the same length and polarity, so only the chain number in the pattern
# tells them apart
def edit(text):
    block = re.search(r"\.scan_out\(\{\s*scan_out\[7\],\s*scan_out\[6\],\s*scan_out\[5\],\s*scan_out\[4\]\s*\}\)", text)
    if not block:
        return text
    crossed = ".scan_out({scan_out[7], scan_out[5], scan_out[6], scan_out[4]})"
    return text[:block.start()] + crossed + text[block.end():]
