#!/usr/bin/env python3
"""Two copies of the design in one simulation, behind a wrapper that compares their outputs."""

import argparse
import json
import os
import re
import sys

PREFIXES = ("golden", "candidate")
DEFINITION = re.compile(r"^\s*(?:module|package|interface|program)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)


class PairError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def copy_files(folder):
    """The copy's design files, each of which must lie inside the copy."""
    design_path = os.path.join(folder, "design.json")
    if not os.path.isfile(design_path):
        raise PairError(f"no {design_path}")
    design = json.load(open(design_path))
    root = os.path.realpath(folder)
    files = []
    for name in design["files"]:
        candidates = [name] if os.path.isabs(name) else [name, os.path.join(folder, name)]
        found = None
        for path in candidates:
            if os.path.isfile(path) and os.path.realpath(path).startswith(root + os.sep):
                found = path
                break
        if found is None:
            raise PairError(f"{design_path} names {name}, which is not a file inside {folder}")
        files.append(found)
    return design, files


def rename(text, names, prefix):
    if not names:
        return text
    pattern = re.compile(r"(?<![`$\w])(" + "|".join(sorted(names, key=len, reverse=True)) + r")(?!\w)")
    return pattern.sub(lambda match: f"{prefix}_{match.group(1)}", text)


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise PairError("unbalanced parentheses in the top's header")


def top_ports(text, top):
    text = strip_comments(text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        raise PairError(f"no module {top}")
    position = match.end()
    while True:
        rest = text[position:]
        skip = re.match(r"\s*import\s+[^;]*;", rest)
        if skip:
            position += skip.end()
            continue
        break
    rest_start = position + len(text[position:]) - len(text[position:].lstrip())
    if text.startswith("#", rest_start):
        opening = text.index("(", rest_start)
        position = balanced(text, opening)
    opening = text.index("(", position)
    header = text[opening + 1:balanced(text, opening) - 1]

    ports = []
    direction = None
    dimensions = ""
    depth = 0
    entry = ""
    entries = []
    for character in header:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            entries.append(entry)
            entry = ""
        else:
            entry += character
    entries.append(entry)
    for entry in entries:
        words = entry.split()
        if not words:
            continue
        text_entry = " ".join(words)
        found = re.match(r"^(input|output|inout)?\s*(?:wire|logic|reg|var\s+logic)?\s*(signed\s+)?((?:\[[^\]]+\]\s*)*)([A-Za-z_]\w*)$",
                         text_entry)
        if not found:
            raise PairError(f"cannot read the port '{text_entry}' of {top}")
        if found.group(1):
            direction = found.group(1)
            dimensions = ""
        if direction is None:
            raise PairError(f"port {found.group(4)} of {top} has no direction")
        if found.group(1) or found.group(3):
            dimensions = re.sub(r"\s+", "", found.group(3))
        signed = "signed " if found.group(2) else ""
        ports.append({"name": found.group(4), "direction": direction, "type": signed + dimensions})
    if not ports:
        raise PairError(f"{top} has no ports")
    return ports


def write_copy(folder, prefix, out, top):
    design, files = copy_files(folder)
    if design["top"] != top:
        raise PairError(f"{folder} has the top {design['top']}, not {top}")
    texts = [open(path).read() for path in files]
    names = set()
    for text in texts:
        names.update(DEFINITION.findall(strip_comments(text)))
    if top not in names:
        raise PairError(f"no file of {folder} defines {top}")
    os.makedirs(os.path.join(out, prefix), exist_ok=True)
    written = []
    top_text = None
    for path, text in zip(files, texts):
        target = os.path.join(out, prefix, os.path.basename(path))
        if target in written:
            raise PairError(f"two files of {folder} are named {os.path.basename(path)}")
        with open(target, "w") as handle:
            handle.write(rename(text, names, prefix))
        written.append(target)
        if re.search(r"\bmodule\s+" + re.escape(top) + r"\b", strip_comments(text)):
            top_text = text
    return written, top_ports(top_text, top), sorted(names)


def port_text(port):
    return " ".join(word for word in (port["direction"], port["type"], port["name"]) if word)


def port_declaration(port):
    kind = "logic " + port["type"] if port["type"] else "logic"
    return f"{port['direction']} {kind} {port['name']}"


def wrapper(top, ports, clocks):
    outputs = [port for port in ports if port["direction"] == "output"]
    if any(port["direction"] == "inout" for port in ports):
        raise PairError("inout ports are not compared")
    if not outputs:
        raise PairError(f"{top} has no outputs")
    lines = [f"module {top} ("]
    lines.append(",\n".join("  " + port_declaration(port) for port in ports))
    lines.append(");")
    lines.append("")
    for port in outputs:
        kind = "logic " + port["type"] if port["type"] else "logic"
        lines.append(f"  {kind} candidate_{port['name']};")
    lines.append("")

    for prefix in PREFIXES:
        connections = []
        for port in ports:
            net = port["name"]
            if prefix == "candidate" and port["direction"] == "output":
                net = f"candidate_{net}"
            connections.append(f"    .{port['name']}({net})")
        lines.append(f"  {prefix}_{top} u_{prefix} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    lines.append(f"  int port_differences [{len(outputs)}] = '{{default: 0}};")
    lines.append("  longint differences = 0;")
    lines.append("  longint compares = 0;")
    for clock in clocks:
        lines.append(f"  longint {clock}_cycles = 0;")
    lines.append("")
    lines.append("  function automatic void differ(input int index, input string port, input string clock, input longint cycle,")
    lines.append("                                 input string edge_name, input string golden, input string candidate);")
    lines.append("    differences++;")
    lines.append("    port_differences[index]++;")
    lines.append("    if (port_differences[index] == 1) begin")
    lines.append("      $error(\"LOCKSTEP difference at %s cycle %0d (%s edge, %0.3f ns): %s golden %s candidate %s\",")
    lines.append("             clock, cycle, edge_name, $realtime, port, golden, candidate);")
    lines.append("    end")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic void compare(input string clock, input longint cycle, input string edge_name);")
    lines.append("    compares++;")
    for index, port in enumerate(outputs):
        name = port["name"]
        lines.append(f"    if (candidate_{name} !== {name}) begin")
        lines.append(f"      differ({index}, \"{name}\", clock, cycle, edge_name, $sformatf(\"%h\", {name}), "
                     f"$sformatf(\"%h\", candidate_{name}));")
        lines.append("    end")
    lines.append("  endfunction")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always @(posedge {clock}) begin")
        lines.append(f"    {clock}_cycles++;")
        lines.append(f"    compare(\"{clock}\", {clock}_cycles, \"rising\");")
        lines.append("  end")
        lines.append("")
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    compare(\"{clock}\", {clock}_cycles, \"falling\");")
        lines.append("  end")
        lines.append("")
    lines.append("  final begin")
    counts = ", ".join(f"{clock} cycles %0d" for clock in clocks)
    values = ", ".join(f"{clock}_cycles" for clock in clocks)
    lines.append(f"    $display(\"LOCKSTEP {counts}, compares %0d, differences %0d\", {values}, compares, differences);")
    for index, port in enumerate(outputs):
        lines.append(f"    if (port_differences[{index}] > 0) begin")
        lines.append(f"      $display(\"LOCKSTEP port {port['name']} differs in %0d compares\", port_differences[{index}]);")
        lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        design, _ = copy_files(arguments.golden)
        top = design["top"]
        clocks = [clock["port"] for clock in design["clocks"]]
        os.makedirs(arguments.out, exist_ok=True)
        golden_files, golden_ports, golden_names = write_copy(arguments.golden, "golden", arguments.out, top)
        candidate_files, candidate_ports, candidate_names = write_copy(arguments.candidate, "candidate", arguments.out, top)
        if golden_ports != candidate_ports:
            golden_only = [port_text(port) for port in golden_ports if port not in candidate_ports]
            candidate_only = [port_text(port) for port in candidate_ports if port not in golden_ports]
            raise PairError(f"the ports differ, golden only: {golden_only or 'none'}, candidate only: {candidate_only or 'none'}"
                            + ("" if golden_only or candidate_only else ", in order"))
        port_names = {port["name"] for port in golden_ports}
        missing = [clock for clock in clocks if clock not in port_names]
        if missing:
            raise PairError(f"clocks {missing} are not ports of {top}")
        wrapper_path = os.path.join(arguments.out, f"{top}.sv")
        with open(wrapper_path, "w") as handle:
            handle.write(wrapper(top, golden_ports, clocks))
    except (PairError, OSError, KeyError, ValueError) as error:
        print(f"pair.py: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(arguments.out, "files.txt"), "w") as handle:
        for path in golden_files + candidate_files + [wrapper_path]:
            handle.write(path + "\n")
    print(f"golden: {len(golden_files)} files, {len(golden_names)} modules and packages renamed")
    print(f"candidate: {len(candidate_files)} files, {len(candidate_names)} modules and packages renamed")
    print(f"compared outputs: {', '.join(port['name'] for port in golden_ports if port['direction'] == 'output')}")
    print(f"on both edges of: {', '.join(clocks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
