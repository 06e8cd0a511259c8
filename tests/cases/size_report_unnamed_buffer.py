case_level = "lulua_fec"


# an input buffer under the name that the stock buffer_ports step gives, which the flow never runs
def edit(components):
    return components + [("input1", "BUFx2_ASAP7_75t_R", 0, 0)]
