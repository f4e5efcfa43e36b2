# ============================================================================
# strip_ports.py: netlist copy without scan outputs and physical cells
# ============================================================================

import argparse
import fnmatch
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            raise SystemExit("strip_ports: %s is not a port" % port)
        kept = ", ".join(name for name in names if name != port)
        text = text[:match.start(2)] + kept + text[match.end(2):]
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit("strip_ports: no output declaration of %s" % port)

    kept_lines = []
    skipping = False
    for line in text.splitlines(keepends=True):
        if not skipping:
            found = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
            if found and any(fnmatch.fnmatch(found.group(1), cell) for cell in args.cells):
                skipping = not line.rstrip().endswith(";")
                continue
            kept_lines.append(line)
        elif line.rstrip().endswith(";"):
            skipping = False
    open(args.output, "w").write("".join(kept_lines))


if __name__ == "__main__":
    main()
