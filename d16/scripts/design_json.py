"""Writes a design description of the 16-tap copy: every source, bench,
model and flow path of the given description, moved under the copy's folder.
The specification stays the project's own. Generated file; usage:
design_json.py DESIGN.json COPY_FOLDER > OUT.json"""
import json
import sys


def main():
    design = json.load(open(sys.argv[1]))
    prefix = sys.argv[2].rstrip("/") + "/"

    def moved(paths):
        return [prefix + path for path in paths]

    design["files"] = moved(design["files"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    for macro in design["macros"]:
        if "model" in macro:
            macro["model"] = moved(macro["model"])
    design["model"] = prefix + design["model"]
    design["flow"]["config"] = prefix + design["flow"]["config"]
    design["flow"]["sdc"] = moved(design["flow"]["sdc"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
