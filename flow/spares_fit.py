#!/usr/bin/env python3
"""Tcl lists of a candidate's mapped cone, for the trial of its metal-only change on the spares base."""
import json
import sys

cone = json.load(open(sys.argv[1]))
with open(sys.argv[2], "w") as out:
    out.write("set fit_cells {\n")
    for cell in cone["spares"]:
        pins = " ".join(f"{pin} {net}" for pin, net in sorted(cell["pins"].items()))
        out.write(f"    {{{cell['name']} {cell['type']} {{{pins}}} {cell['centre_um'][0]} {cell['centre_um'][1]}}}\n")
    out.write("}\nset fit_reconnect {\n")
    for item in cone["reconnected"]:
        out.write(f"    {{{{{item['register']}}} {item['pin']} {item['net']}}}\n")
    out.write("}\n")
