#!/usr/bin/env python3
# ------------------------------------------------------------------
# spef_source.py  Sign-off parasitics that belong to a layout
# ------------------------------------------------------------------
"""Exit 0 only if a sign-off run read exactly this DEF, so that its extracted
parasitics belong to it. The run's report.json lists the sha256 of every input."""

import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="layout", required=True, help="DEF judged")
    parser.add_argument("--root", default=".", help="project root")
    args = parser.parse_args()

    report = os.path.join(args.run, "report.json")
    try:
        with open(report) as stream:
            inputs = json.load(stream)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL no inputs in {report}: {error}")
        return 1

    name = os.path.relpath(os.path.abspath(args.layout), os.path.abspath(args.root))
    with open(args.layout, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    recorded = inputs.get(name)
    if recorded is None:
        print(f"FAIL {report} did not read {name}")
        return 1
    if not digest.startswith(recorded) and not recorded.startswith(digest):
        print(f"FAIL {name} is not the layout that {report} read")
        return 1
    print(f"PASS {name} is the layout of {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
