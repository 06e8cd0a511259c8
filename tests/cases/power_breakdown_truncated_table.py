case_level = "lulua_fec"


# a power table cut off partway through a line, as when the timer stops while writing it
def edit(relative, lines):
    if relative != "power/instances.tsv":
        return lines
    kept = lines[: len(lines) // 2]
    kept[-1] = kept[-1][: len(kept[-1]) // 2]
    return kept
