import re

# two chains of the second partition come out at each other's scan output,
# with the same length and polarity, so only the chain number in the pattern
# tells them apart
def edit(text):
    drivers = {"5": "6", "6": "5"}
    crossed, count = re.subn(r"\.Y\(scan_out\[([56])\]\)", lambda match: f".Y(scan_out[{drivers[match.group(1)]}])", text)
    return crossed if count == 2 else text
