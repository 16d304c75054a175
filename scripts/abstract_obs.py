#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    obs = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not size or not obs:
        sys.exit(f"abstract_obs: no SIZE or OBS section in {args.lef}")

    # The flow obstructs the bounding box of each layer's shapes, which grows as the
    # block is routed. With the whole outline obstructed, the placed block's abstract and
    # the routed block's are the same, so the top can be laid out before the block is routed.
    width, height = size.group(1), size.group(2)
    lines = ["  OBS"]
    for layer in args.layers:
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"     RECT  0 0 {width} {height} ;")
    lines.append("  END")
    text = text[: obs.start()] + "\n".join(lines) + "\n" + text[obs.end():]
    open(args.lef, "w").write(text)
    print(f"abstract_obs: {args.lef}: {len(args.layers)} layers obstructed over {width} x {height} um")


if __name__ == "__main__":
    main()
