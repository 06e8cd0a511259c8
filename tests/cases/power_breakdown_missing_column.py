case_level = "lulua_fec"


# a power table written without its leakage column
def edit(relative, lines):
    if relative != "power/instances.tsv":
        return lines
    return ["\t".join(field for number, field in enumerate(line.split("\t")) if number != 4) for line in lines]
