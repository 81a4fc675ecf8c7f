"""Copies the RTL of two releases side by side for the lockstep bench, each
module and package renamed with the release's prefix."""
import argparse
import filecmp
import re
import shutil
import sys
from pathlib import Path

SHARED_MODELS = ["rtl/sram_models/fakeregfile_64x64.sv", "rtl/sram_models/fakeram7_256x32.sv",
                 "tb/cells/ICGx1_ASAP7_75t_R.sv"]
PACKAGE = "rtl/spc_pkg.sv"

DEFINITION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
TAPS = re.compile(r"parameter\s+int\s+TAPS\s*=\s*(\d+)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
WORD = re.compile(r"[A-Za-z_]\w*")


class LockstepError(Exception):
    pass


def sources(tree):
    rtl = tree / "rtl"
    if not rtl.is_dir():
        raise LockstepError(f"{tree}: no rtl folder")
    files = sorted(path for path in rtl.rglob("*.sv") if "sram_models" not in path.relative_to(rtl).parts)
    if not files:
        raise LockstepError(f"{tree}: no RTL in {rtl}")
    return files


def definitions(files):
    names = {}
    packages = set()
    for path in files:
        for kind, name in DEFINITION.findall(COMMENT.sub("", path.read_text())):
            if name in names:
                raise LockstepError(f"{name} is defined in {names[name]} and {path}")
            names[name] = path
            if kind == "package":
                packages.add(path)
    return names, packages


def ports(text, module):
    header = re.search(rf"\bmodule\s+{module}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", COMMENT.sub("", text), re.S)
    if not header:
        raise LockstepError(f"no header of module {module}")
    return [" ".join(port.split()) for port in header.group(1).split(",")]


def taps(path):
    found = TAPS.findall(COMMENT.sub("", path.read_text()))
    if len(found) != 1:
        raise LockstepError(f"{path}: {len(found)} TAPS parameters")
    return int(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", type=Path, required=True, help="source tree of the reference release")
    parser.add_argument("--new", type=Path, required=True, help="source tree of the release under test")
    parser.add_argument("--wrapper", type=Path, required=True, help="the lockstep spc_top")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    trees = {"v20_": args.old, "v21_": args.new}
    wrapper_ports = ports(args.wrapper.read_text(), "spc_top")

    # shared models must be the same file in both trees
    shared = [args.old / model for model in SHARED_MODELS]
    shared_words = set()
    for model in SHARED_MODELS:
        old, new = args.old / model, args.new / model
        if not old.is_file():
            raise LockstepError(f"{old}: missing")
        if new.exists() and not filecmp.cmp(old, new, shallow=False):
            raise LockstepError(f"{model} differs between {args.old} and {args.new}")
        shared_words |= set(WORD.findall(COMMENT.sub("", old.read_text())))

    bench_taps = taps(args.old / PACKAGE)
    for prefix in trees:
        shutil.rmtree(args.out / prefix.rstrip("_"), ignore_errors=True)
    listed = []
    packages = []
    for prefix, tree in trees.items():
        files = sources(tree)
        names, package_files = definitions(files)
        if "spc_top" not in names:
            raise LockstepError(f"{tree}: no module spc_top")

        # a renamed word that a shared model also uses would break its ports
        clash = sorted(set(names) & shared_words)
        if clash:
            raise LockstepError(f"{tree}: {', '.join(clash)} named both in the RTL and in a shared model")

        tree_taps = taps(tree / PACKAGE)
        if tree_taps != bench_taps:
            raise LockstepError(f"{tree}: TAPS = {tree_taps}, the benches are built for {bench_taps}")

        # every word, comments and strings included, so that a port or label
        # that shares a module's name is renamed alike at both ends
        pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
        for path in files:
            relative = path.relative_to(tree / "rtl")
            target = args.out / prefix.rstrip("_") / relative
            target.parent.mkdir(parents=True, exist_ok=True)
            text = pattern.sub(lambda match: prefix + match.group(1), path.read_text())
            target.write_text(text)
            (packages if path in package_files else listed).append(target)

        # a port that shares a module's name comes out renamed and fails here
        top = args.out / prefix.rstrip("_") / names["spc_top"].relative_to(tree / "rtl")
        top_ports = ports(top.read_text(), prefix + "spc_top")
        if top_ports != wrapper_ports:
            missing = [port for port in top_ports if port not in wrapper_ports]
            extra = [port for port in wrapper_ports if port not in top_ports]
            raise LockstepError(f"{tree}: spc_top ports differ from {args.wrapper} "
                                f"(RTL only: {missing or 'none'}, wrapper only: {extra or 'none'}, "
                                f"else the order)")
        print(f"lockstep-rtl: {prefix}* from {tree}, {len(files)} files, {len(names)} modules and packages, "
              f"TAPS = {tree_taps}")

    # the benches read the reference package under its own name
    file_list = [args.old / PACKAGE] + packages + listed + shared + [args.wrapper]
    (args.out / "rtl.f").write_text("".join(f"{path.absolute()}\n" for path in file_list))
    print(f"lockstep-rtl: {len(file_list)} files in {args.out / 'rtl.f'}")


if __name__ == "__main__":
    try:
        main()
    except LockstepError as error:
        print(f"lockstep-rtl: {error}", file=sys.stderr)
        sys.exit(1)
