#!/usr/bin/env python3
"""List the instance paths of the synchronizer modules in an elaborated design."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="JSON of the design with its hierarchy kept")
    parser.add_argument("--top", required=True)
    parser.add_argument("--modules", nargs="+", required=True, help="synchronizer modules")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, whose insides are their own level's")
    args = parser.parse_args()

    with open(args.design) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        print(f"sync_instances: no module {args.top} in {args.design}", file=sys.stderr)
        return 2

    # Elaborated modules are named MODULE or MODULE$PATH, one for each parameter set or instance
    found = []
    pending = [("", args.top)]
    while pending:
        path, name = pending.pop()
        for cell, body in modules[name]["cells"].items():
            kind = body["type"]
            if kind not in modules:
                continue
            module = kind.split("$", 1)[0]
            cell_path = f"{path}.{cell}" if path else cell
            if module in args.modules:
                found.append(cell_path)
            elif module not in args.blocks:
                pending.append((cell_path, kind))

    if not found:
        print(f"sync_instances: no instance of {' '.join(args.modules)} under {args.top}", file=sys.stderr)
        return 1
    for path in sorted(found):
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
