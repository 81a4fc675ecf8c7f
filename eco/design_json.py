"""Writes the design description of the patched copy: every source, bench and
model path of the released description, moved under the copy's folder.
Generated file; usage: design_json.py DESIGN.json COPY_FOLDER > OUT.json"""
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
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
