#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import sys

import yaml

# Set by make and the shell, or listing what the flow has written so far, and never read by a stage.
VOLATILE = {"MAKEFLAGS", "MAKELEVEL", "MFLAGS", "OLDPWD", "PWD", "SHLVL", "_", "COMMAND_LINE_ARGS",
            "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_ODB", "RESULTS_V"}


def read_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("export ") or "=" not in line:
                continue
            name, _, value = line[len("export "):].partition("=")
            words = shlex.split(value) if value else [""]
            values[name] = (words[0] if words else "").replace("${FLOW_HOME}", os.environ["FLOW_HOME"])
    return values


# ORFS names the stages of its variables, and the config's sections name them for ours and override
# ORFS where they differ. The sections before synthesis serve every stage.
SECTIONS = {"SYNTHESIS": "synth", "CONSTRAINTS": "floorplan", "FLOORPLAN": "floorplan", "PLACEMENT": "place", "CLOCK TREE": "cts",
            "GLOBAL ROUTE": "grt", "DETAILED ROUTE": "route", "FINAL REPORT": "final"}


def config_stages(config):
    stages = {}
    section = None
    with open(config) as handle:
        for line in handle:
            heading = re.match(r"#\s+([A-Z][A-Z ]+)$", line.strip())
            if heading:
                section = SECTIONS.get(heading.group(1))
            assignment = re.match(r"(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=", line)
            if assignment and section:
                stages[assignment.group(1)] = [section]
    return stages


def stage_variables(flow_home, config, stage, values):
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as handle:
        known = {name: entry.get("stages") for name, entry in yaml.safe_load(handle).items()}
    known.update(config_stages(config))
    chosen = []
    for name in sorted(values):
        if name in VOLATILE:
            continue
        stages = known.get(name)
        if stages is None or stage in stages or "All stages" in stages:
            chosen.append(name)
    return chosen


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A value that names a file counts by the file's content, so that a fresh checkout, with new dates
# and perhaps another path, leaves the stamp alone. Files that the flow writes count by name only.
# The config and the design list count through the variables and files that they set, so that an edit
# for one stage leaves the earlier stages alone.
BY_NAME = {"DESIGN_CONFIG", "DESIGN_JSON"}


def normalized(name, value, root, work):
    words = []
    for word in value.split():
        if name not in BY_NAME and os.path.isfile(word) and not os.path.abspath(word).startswith(work + os.sep):
            words.append("file:" + file_digest(word))
        else:
            words.append(word.replace(root, "<root>"))
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the design config, whose sections name the stages of its own variables")
    parser.add_argument("vars", help="vars.sh written by the ORFS 'vars' target")
    parser.add_argument("stage", help="ORFS stage name (synth, floorplan, place, cts, grt, route, final)")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*", help="further inputs that no variable names")
    args = parser.parse_args()

    root = os.getcwd()
    if "FLOW_HOME" not in os.environ:
        sys.exit("stamp.py: FLOW_HOME is not set")
    values = read_vars(args.vars)
    work = os.path.abspath(values.get("WORK_HOME", "build"))
    digest = hashlib.sha256()
    for name in stage_variables(os.environ["FLOW_HOME"], args.config, args.stage, values):
        digest.update(f"{name}={normalized(name, values[name], root, work)}\n".encode())
    for path in args.files:
        digest.update(f"{os.path.relpath(path, root)}:{file_digest(path)}\n".encode())
    text = digest.hexdigest() + "\n"

    old = open(args.stamp).read() if os.path.exists(args.stamp) else ""
    if old != text:
        os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(text)
        print(f"stamp.py: {args.stage} inputs changed")


if __name__ == "__main__":
    main()
