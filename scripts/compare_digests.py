"""Compares two builds' stage digests and names the first stage whose output differs."""
import sys

MACHINE = ("cpu", "microcode", "cpu_flags", "kernel", "cores", "threads")


def read(path):
    rows = {}
    order = []
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}: unreadable line {line!r}")
            rows[fields[0]] = fields[1]
            order.append(fields[0])
    return rows, order


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_digests.py DIGESTS DIGESTS")
    first, order = read(sys.argv[1])
    second, _ = read(sys.argv[2])
    for key in MACHINE:
        print(f"{key}: {first.get(key, '?')} | {second.get(key, '?')}")
    stages = [name for name in order if name not in MACHINE and name in second]
    if not stages:
        sys.exit("no stage is in both digest files")
    # a database's bytes can differ while its layout, written as DEF, is the same, and the stream holds its date
    first_bytes = None
    first_content = None
    for name in stages:
        same = first[name] == second[name]
        print(f"{name}: {'same' if same else 'differs'}")
        if same:
            continue
        if first_bytes is None:
            first_bytes = name
        if first_content is None and not name.endswith((".odb", ".gds")):
            first_content = name
    missing = sorted((set(first) ^ set(second)) - set(MACHINE))
    if missing:
        print(f"in one build only: {' '.join(missing)}")
    print(f"first output whose bytes differ: {first_bytes or 'none'}")
    print(f"first stage whose netlist, layout or parasitics differ: {first_content or 'none'}")
    return 1 if first_content else 0


if __name__ == "__main__":
    sys.exit(main())
