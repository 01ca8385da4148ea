#!/usr/bin/env python3
"""Scale the wire parasitics of a SPEF"""

import argparse
import gzip
import os
import re
import sys

SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class SpefError(Exception):
    pass


def scaled(text, factor, where):
    # Scale a triplet (min:typ:max) part by part
    parts = text.split(":")
    if not all(NUMBER.match(part) for part in parts):
        raise SpefError(f"{where}: '{text}' is not a number")
    return ":".join(f"{float(part) * factor:.6g}" for part in parts)


def open_text(path, mode):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t")
    return open(path, mode)


def scale(source, target, res_factor, cap_factor):
    nets = 0
    caps = 0
    resistors = 0
    net = None
    section = None
    seen_header = False
    for number, line in enumerate(source, 1):
        where = f"line {number}"
        fields = line.split()
        if not fields or line.lstrip().startswith("//"):
            target.write(line)
            continue
        keyword = fields[0]

        # Pass the header and name map through
        if net is None:
            if keyword == "*SPEF":
                seen_header = True
            elif not seen_header:
                raise SpefError(f"{where}: no *SPEF header before '{keyword}'")
            if keyword == "*R_NET":
                raise SpefError(f"{where}: reduced nets (*R_NET) are not supported")
            if keyword == "*D_NET":
                if len(fields) != 3:
                    raise SpefError(f"{where}: *D_NET needs a name and a total capacitance")
                net = fields[1]
                section = None
                nets += 1
                fields[2] = scaled(fields[2], cap_factor, where)
                target.write(" ".join(fields) + "\n")
                continue
            if keyword in SECTIONS or keyword == "*END":
                raise SpefError(f"{where}: {keyword} outside a *D_NET")
            target.write(line)
            continue

        # Scale the values of one net
        if keyword == "*END":
            net = None
            target.write(line)
            continue
        if keyword in SECTIONS:
            section = keyword
            target.write(line)
            continue
        if keyword.startswith("*") and section != "*CONN":
            raise SpefError(f"{where}: unexpected '{keyword}' in net {net}")
        if section == "*CONN":
            if keyword not in ("*P", "*I", "*N"):
                raise SpefError(f"{where}: unexpected '{keyword}' in the connections of net {net}")
            target.write(line)
        elif section == "*CAP":
            if len(fields) not in (3, 4):
                raise SpefError(f"{where}: a capacitor needs two or three fields after its index in net {net}")
            fields[-1] = scaled(fields[-1], cap_factor, where)
            caps += 1
            target.write(" ".join(fields) + "\n")
        elif section == "*RES":
            if len(fields) != 4:
                raise SpefError(f"{where}: a resistor needs two nodes and a value in net {net}")
            fields[-1] = scaled(fields[-1], res_factor, where)
            resistors += 1
            target.write(" ".join(fields) + "\n")
        elif section == "*INDUC":
            target.write(line)
        else:
            raise SpefError(f"{where}: data before any section in net {net}")

    if net is not None:
        raise SpefError(f"net {net} has no *END")
    if not seen_header:
        raise SpefError("no *SPEF header")
    if nets == 0:
        raise SpefError("no *D_NET found")
    return nets, caps, resistors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--factor", type=float, default=None, help="scale of every R and C")
    parser.add_argument("--res-factor", type=float, default=None)
    parser.add_argument("--cap-factor", type=float, default=None)
    args = parser.parse_args()

    res_factor = args.res_factor if args.res_factor is not None else args.factor
    cap_factor = args.cap_factor if args.cap_factor is not None else args.factor
    if res_factor is None or cap_factor is None:
        parser.error("give --factor, or both --res-factor and --cap-factor")
    if res_factor <= 0 or cap_factor <= 0:
        parser.error("factors must be positive")

    # Write beside the target and rename it at the end, so that a failed run leaves no partial SPEF
    partial = args.output + ".partial" + (".gz" if args.output.endswith(".gz") else "")
    print(f"spef: scaling {args.input}, R by {res_factor:g} and C by {cap_factor:g}")
    try:
        with open_text(args.input, "r") as source, open_text(partial, "w") as target:
            nets, caps, resistors = scale(source, target, res_factor, cap_factor)
    except (OSError, UnicodeDecodeError, SpefError) as error:
        print(f"spef: {args.input}: {error}")
        print("spef: FAIL")
        if os.path.exists(partial):
            os.remove(partial)
        return 1

    os.replace(partial, args.output)
    print(f"spef: {nets} nets, {caps} capacitors, {resistors} resistors written to {args.output}")
    print("spef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
