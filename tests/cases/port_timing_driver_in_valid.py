import re

# the driving cell of the clock port counted into the clock to output of fab_rx_valid,
# as a model written from the constraints with set_driving_cell would have it
def edit(text):
    start = text.index('pin("fab_rx_valid") {')
    end = text.index("\n    pin(", start)

    def later(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 25:.2f}", match.group(2))
        return match.group(1) + values

    tables = r"(cell_(?:rise|fall)\(\w+\) \{\s*values)(\([^)]*\))"
    return text[:start] + re.sub(tables, later, text[start:end]) + text[end:]
