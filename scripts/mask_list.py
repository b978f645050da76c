import argparse
import sys
import time

from release_checksums import INSTANCES, READ_ERRORS, compare, gds_digests, read_checksums, read_layer_names

ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]


# A name on the command line allows every datatype of its layer (Metal2 allows Metal2.drawing,
# Metal2.filler, Metal2.pin and so on). The instances never change in a metal-only change.
def allowed(name, layers):
    return name != INSTANCES and (name in layers or name.split(".")[0] in layers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="merged top GDS of the release")
    parser.add_argument("new", help="merged top GDS of the change")
    parser.add_argument("--checksums", required=True, help="the release's committed checksum file")
    parser.add_argument("--layer-names", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--allow", nargs="+", default=ALLOWED, metavar="LAYER")
    args = parser.parse_args()

    start = time.time()
    try:
        committed = read_checksums(args.checksums)
        layer_names = read_layer_names(args.layer_names)
        old = gds_digests(args.old, layer_names)
    except READ_ERRORS as error:
        print(f"MASKS cannot start: {error} FAIL")
        return 1

    # RELEASE FIRST
    # The old GDS must be the release itself, or a rebuild whose every layer matches it.
    print(f"release check of {args.old}:")
    count, differences = compare(committed, {key: digest for key, (digest, _) in old.items()}, ("gds",))
    if differences:
        print(f"MASKS {args.old}: {differences} of {count} entries differ from {args.checksums}, "
              f"no comparison FAIL")
        return 1

    try:
        new = gds_digests(args.new, layer_names)
    except READ_ERRORS as error:
        print(f"MASKS cannot read the new GDS: {error} FAIL")
        return 1

    # LAYER BY LAYER
    print(f"{args.old} against {args.new}, allowed: {' '.join(args.allow)}")
    same = []
    changed = []
    refused = []
    names = sorted({key[1] for key in old} | {key[1] for key in new}, key=lambda name: (name == INSTANCES, name))
    for name in names:
        before, after = old.get(("gds", name)), new.get(("gds", name))
        if before and after and before[0] == after[0]:
            same.append(name)
            continue
        unit = "instances" if name == INSTANCES else "shapes as placed"
        counts = f"{before[1] if before else 'no'} {unit} before, {after[1] if after else 'no'} after"
        if allowed(name, args.allow):
            changed.append(name)
            print(f"changed {name}: {counts}, allowed")
        else:
            refused.append(name)
            print(f"changed {name}: {counts}, NOT ALLOWED")
    print(f"same: {' '.join(same) if same else 'none'}")

    seconds = time.time() - start
    total = len(names)
    if refused:
        print(f"MASKS {len(changed) + len(refused)} of {total} entries changed, {len(refused)} outside the allowed set: "
              f"{' '.join(refused)}, {seconds:.0f} s FAIL")
        return 1
    listed = f", all in the allowed set: {' '.join(changed)}" if changed else ""
    print(f"MASKS {len(changed)} of {total} entries changed{listed}, {seconds:.0f} s PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
