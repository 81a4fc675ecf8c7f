"""The spare list of the 1.2 top: the spare cells that release 1.1 placed,
each marked with the use that the 1.2 stages gave it, or as free. Generated
file.
usage: spare_list.py --spares SPARES.txt --used USED.txt [USED.txt ...] > OUT"""
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--used", nargs="+", required=True)
    args = parser.parse_args()
    uses = {}
    for path in args.used:
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            uses[words[0]] = words[4]
    print("# instance master x_um y_um use_in_1.2")
    count = 0
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        name = line.split()[0]
        print(line.rstrip("\n") + "\t" + uses.get(name, "free"))
        count += name in uses
    if count != len(uses):
        raise SystemExit(f"spare_list: {len(uses) - count} used cells are not in {args.spares}")


if __name__ == "__main__":
    main()
