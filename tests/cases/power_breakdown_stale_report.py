import json

case_level = "lulua_fec"


# a report whose power_mw is 0.5 mW above what its own power table adds up to
def edit(relative, lines):
    if relative != "report.json":
        return lines
    report = json.loads("\n".join(lines))
    report["figures"]["power_mw"] += 0.5
    return json.dumps(report, indent=1).splitlines()
