case_level = "lulua_d2d"


# partition u_fec1 moves one placement site east
def edit(lines):
    step = None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["ROW"] and step is None:
            step = int(fields[fields.index("STEP") + 1])
        elif fields[:3] == ["-", "u_fec1", "lulua_fec"]:
            line = line.replace(f"( {fields[6]} ", f"( {int(fields[6]) + step} ", 1)
        yield line
