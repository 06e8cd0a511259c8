case_level = "lulua_fec"


# cfg_lane_en[3] on the north edge moves one M5 track east, short of its neighbour, so
# only its place changes and the edge order stays
def edit(lines):
    section = None
    step = None
    pin = False
    for line in lines:
        fields = line.split()
        if fields[:1] in (["PINS"], ["END"]):
            section = fields[0]
        elif fields[:2] == ["TRACKS", "X"] and fields[-2:] == ["M5", ";"]:
            step = int(fields[fields.index("STEP") + 1])
        elif section == "PINS" and fields[:2] == ["-", "cfg_lane_en[3]"]:
            pin = True
        elif pin and fields[:2] == ["+", "FIXED"]:
            line = line.replace(f"( {fields[3]} ", f"( {int(fields[3]) + step} ", 1)
            pin = False
        yield line
