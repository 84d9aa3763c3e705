"""usage: eco_design.py DESIGN.json COPY FOLDER ...

Prints the design description of a patched copy of the sources: every path
that lies in one of the copied FOLDERs points into COPY, and the copy must
hold it. Other paths (the specification, the flow's make file) stay. Each
bench run gets +cases=FOLDER, the copy's case folder, which the patched bench
reads in place of tests/cases. A Verilog file of the copy's RTL folders that
the description does not name stops the script."""
import json
import os
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, copy, folders = sys.argv[1], sys.argv[2].rstrip("/"), [folder.rstrip("/") for folder in sys.argv[3:]]
    design = json.load(open(source))
    missing = []

    def moved(path):
        if not any(path == folder or path.startswith(folder + "/") for folder in folders):
            return path
        target = "%s/%s" % (copy, path)
        if not os.path.exists(target):
            missing.append(target)
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]

    # the bench opens its case files relative to the project's root, so each
    # run names the copy's case folder
    cases = [path for path in bench["data"] if path.startswith(copy + "/")]
    if len(cases) != 1:
        sys.exit("eco_design: %d case folders in the copy, expected one" % len(cases))
    bench["plusargs"] = ["%s +cases=%s" % (plusargs, cases[0]) for plusargs in bench["plusargs"]]
    design["model"] = moved(design["model"])
    design["spec"] = moved(design["spec"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    if missing:
        sys.exit("eco_design: the copy lacks %s" % ", ".join(missing))

    # a source file that a patch adds must be named in the description too
    listed = set(design["files"])
    for folder in sorted({os.path.dirname(path) for path in listed}):
        for name in sorted(os.listdir(folder)):
            path = "%s/%s" % (folder, name)
            if name.endswith((".v", ".sv")) and path not in listed:
                sys.exit("eco_design: %s is in the copy but not in %s" % (path, source))
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
